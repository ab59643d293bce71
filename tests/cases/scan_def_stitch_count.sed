s/^stitch: chain 3 has [0-9]* flops$/stitch: chain 3 has 1 flops/
