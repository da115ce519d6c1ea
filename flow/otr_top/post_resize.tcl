# The slew and length repair alone leaves the long port wires and the wide decodes on small buffers (a BUFx2 on
# 26 fF at 210 ps of slew on a bank's scan output), so a setup repair follows it before detailed placement.
repair_timing -setup -skip_pin_swap

# REGIONS
# Repair puts a new buffer into the group of the cells around it, so legalization pulled the buffers of a long
# wire leaving a region back inside it (up to 240 um) and left one small buffer to drive the whole wire. Before
# detailed placement the groups keep only registers, clock gates and synthesized gates.
set released 0
foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
        if {[$inst findITerm CLK] eq "NULL" && ![regexp {^_\d+_$} [$inst getName]]} {
            $group removeInst $inst
            incr released
        }
    }
}
puts "otr_top regions: $released repair cells taken out of their groups"
