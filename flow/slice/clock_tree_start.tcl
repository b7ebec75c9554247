# macro clocks off the tree
# The tree builder would put the store's clock pins on a macro tree of
# their own, clocked well before the registers. They are taken off the
# clock net here and hung on the register tree once it stands.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::slice_macro_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::slice_macro_clocks $iterm
    }
}
foreach iterm $::slice_macro_clocks {
    $iterm disconnect
}
utl::info FLW 961 "[llength $::slice_macro_clocks] macro clock pins taken off the clock net"

# clock wires priced at the layer they are routed on
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
