set box_side 180.00
