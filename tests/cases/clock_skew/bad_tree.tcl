# Deliberate faults for scripts/clock_skew.tcl: the register of
# s_axis_tdata[0] is clocked straight from the clk port, ahead of the tree,
# and lane RAM 3 gets six extra buffers ahead of its branch buffer.
source flow/fcl/setup.tcl
read_db $::env(SKEW_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set net [[$block findBTerm {s_axis_tdata[0]}] getNet]
while {1} {
    set load ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set load [$iterm getInst] }
    }
    if {[string match SDFH* [[$load getMaster] getName]]} break
    set net [[$load findITerm Y] getNet]
}
[$load findITerm CLK] disconnect
[$load findITerm CLK] connect [$block findNet clk]

foreach inst [$block getInsts] {
    if {![string match {g_lane?\[3?\].u_ram.u_macro} [$inst getName]]} continue
    set branch [[[$inst findITerm rclk] getNet] getFirstOutput]
    set head [[$branch getInst] findITerm A]
    set net [$head getNet]
    for {set index 0} {$index < 6} {incr index} {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] bad_tree_delay_$index]
        $buffer setLocation {*}[[$branch getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block bad_tree_delay_$index]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        set net $delayed
    }
    $head disconnect
    $head connect $net
}

file mkdir $build_dir/tmp
write_db $build_dir/tmp/bad_tree.odb
