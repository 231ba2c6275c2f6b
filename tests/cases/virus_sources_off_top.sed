# fails with: is not a feed point on M9
s/\["M9", 75\.919, 5\.000\]/["M8", 75.919, 5.000]/
