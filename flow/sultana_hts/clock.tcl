# INGRESS REGISTER
# The floorplan held the ingress register in place through placement, and it may move from now on.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $ingress_pattern [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# TREE
# Each partition's clock pin is one sink of this tree, and the partition's own tree counts in its
# timing model.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size $clock_leaf_sinks \
  -sink_clustering_max_diameter $clock_leaf_diameter \
  -max_skew $clock_max_skew

# EARLY INGRESS CLOCK
# The contone pins have no hold time to give, since their inputs count from the mean clock arrival,
# so the clock gate of the ingress register moves ingress_clock_lift levels up the tree. Each level
# is about 0.12 ns at the slow corner and saves a delay cell on each of the 170 inputs, which the
# ingress block has no room for.
set gate [[ord::get_db_block] findInst $ingress_clock_gate]
if {$gate eq "NULL"} {
  error "clock: no clock gate $ingress_clock_gate"
}
for {set level 0} {$level < $ingress_clock_lift} {incr level} {
  set input [$gate findITerm CLK]
  set driver NULL
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set upstream [[[$driver getInst] findITerm A] getNet]
  if {[llength [$upstream getITerms]] > $clock_max_fanout} {
    break
  }
  set net [$input getNet]
  $input disconnect
  $input connect $upstream

  # A leaf buffer that fed the gate alone would be left driving nothing.
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
puts "clock: $ingress_clock_gate moved $level levels up the tree"
