# Top before placement repair

# Buffer test_mode
# The flow holds test_mode at 0, so neither the port buffering nor the
# repair sees its net, which runs to every partition and reset stage over the
# whole die. It gets its port buffer here, and the repair below builds its
# tree with the case analysis lifted for this step.
set block [ord::get_db_block]
set port [$block findBTerm test_mode]
if {$port eq "NULL"} {
  error "Test mode: no test_mode port"
}
set net [$port getNet]
set loads [$net getITerms]
if {![llength $loads]} {
  error "Test mode: test_mode has no load"
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] test_mode_buffer]
set buffered [odb::dbNet_create $block test_mode_buffered]
set box [$port getBBox]
$buffer setLocation [$box xMax] [$box yMin]
$buffer setPlacementStatus PLACED
foreach load $loads {
  $load disconnect
  $load connect $buffered
}
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $buffered
unset_case_analysis [get_ports test_mode]
puts "Test mode: port buffer added before [llength $loads] loads"
