source flow/settings.tcl

# err_* moved from the north edge to the south centre
set pins_north_east {ahb_* hclk hresetn}
set pins_south_centre {clk rst_n err_*}
