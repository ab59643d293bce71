0,/^  + ORDERED$/s//  + ORDERD/
