# Channel clock pins stay off the clock net while the register tree is built.
# The tree builder's balance of the channels against the registers, from the
# channels' views, spread the top's registers over several nanoseconds here.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mcc_channel"} {
    [$inst findITerm clk] disconnect
  }
}
