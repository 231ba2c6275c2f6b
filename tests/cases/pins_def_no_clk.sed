# fails with: floorplan: 1150 of 1151 signal pins found in
/^    - clk \+ NET clk \+/,/;$/d
