# PORT NETS
# Every port keeps the buffer that placement gave it. Left free, setup repair moved a gate's input from a port
# buffer's output onto the port net itself (apb_pwdata[23] at the first sign-off), so the port nets are fixed.
# The clock ports stay free for the tree builder.
set block [ord::get_db_block]
set fixed_ports 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
        incr fixed_ports
    }
}
puts "otr_top port nets kept as placed: $fixed_ports"

# REGIONS
# The legalizer keeps every cell outside a group out of the group's region, so an inclusive region acts as a fence
# for the others. Repair buffers that left their groups were packed into the rows just outside the regions (about
# 250 cells a row against 35 inside), and a bank scan output or the arbiter's select ran 90 um out to such a row
# and back. Global placement has already put each group's members in its region, so the regions are taken away
# before repair and legalization, which then only move cells locally.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
        incr released
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "otr_top regions: $released cells taken out of their groups, regions removed"

# The slew and length repair alone leaves the long port wires and the wide decodes on small buffers (a BUFx2 on
# 26 fF at 210 ps of slew on a bank's scan output), so a setup repair follows it before detailed placement.
repair_timing -setup -skip_pin_swap
