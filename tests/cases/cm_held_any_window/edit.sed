s/assign held_counts\[channel\] = .*;/assign held_counts[channel] = 1'b1;/
