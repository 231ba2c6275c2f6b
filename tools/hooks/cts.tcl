# The router's own tree builder bounds the skew it may spend on timing; plain
# OpenROAD has no such option, so another tool returns nothing here.
proc tree_skew_options {skew_ps} {
  return [list -max_skew $skew_ps]
}
