# fails with: channel 1 write word
s/\.Y\(dfi1_wrdata_p0\[4\]\)/.Y(dfi1_wrdata_p0_swap)/
s/\.Y\(dfi1_wrdata_p0\[5\]\)/.Y(dfi1_wrdata_p0[4])/
s/\.Y\(dfi1_wrdata_p0_swap\)/.Y(dfi1_wrdata_p0[5])/
