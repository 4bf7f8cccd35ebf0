# partition 2's clock branch made late: four more buffers in front of the
# buffer that drives its clock pin, in the top's database
set block [ord::get_db_block]
set pin [[$block findInst u_partition2] findITerm clk]
foreach driver [[$pin getNet] getITerms] {
  if {[$driver isOutputSignal]} { set buffer [$driver getInst] }
}
set input [$buffer findITerm A]
set net [$input getNet]
$input disconnect
for {set step 1} {$step <= 4} {incr step} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] late_branch_$step]
  $inst setLocation {*}[$buffer getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block late_branch_$step]
  [$inst findITerm Y] connect $net
}
$input connect $net
estimate_parasitics -placement
