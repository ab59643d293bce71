s/scan_in\[2\]/scan_in@5/g
s/scan_in\[5\]/scan_in[2]/g
s/scan_in@5/scan_in[5]/g
