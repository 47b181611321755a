# ============================================================================
# tsf_top_eco1.tcl
# Settings of the top's revision-2 patch
# ============================================================================

# Metal fill is taken out and put back on these layers, over the pins of the
# changed nets and this far around them (um). The band is wider than the
# widest fill rule's spacing, so new wires never meet old fill.
set eco_fill_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set eco_fill_margin     20.0
