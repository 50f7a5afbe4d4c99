# CLOCK CELL SPREADING
# Clock buffers switch every cycle and the tree builder puts the buffers of a
# level side by side at their cluster's centre, so they share a few rail
# segments between two vias. In release 1.1 clock buffers led every tile hot
# spot but the east strip's and three of the top's regions beside the SRAMs.
# Each clock tree buffer and clock gate gets `sites` empty sites on either
# side at the next legalization, which keeps two of them at least two pads
# apart on a rail.
proc spread_clock_cells {sites} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isCore]} continue
        set name [$inst getName]
        if {[regexp {^(clkbuf_|clkload\d|delaybuf_|clk_)} $name] || [string match ICG* [$master getName]]} {
            dpl::set_padding_inst $inst $sites $sites
            incr count
        }
    }
    puts "Clock cells spread: $count, $sites sites either side"
}
