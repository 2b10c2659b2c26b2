# ----------------------------------------------------------------------------
# views_settings.tcl: settings of the timing models
# ----------------------------------------------------------------------------

# Low phase in ns that core_clk needs at the block pin, as pairs of clock
# transition and width at each corner. The SRAMs give read data after the
# falling edge, so the half-cycle read paths from the output buffer set these
# figures. Each is 5.0 ns less the worst slack of those paths in flat timing
# of the routed block with no reconvergence credit, which is how the model
# writer finds its minimum period. Between the points the need is taken on
# the straight line, which lies above the measured curve. make low-phase-need
# measures the need again at each point and halfway between points.
set core_clk_low_phase {
  slow {0.0 4.743  0.63 4.806  1.5 4.908}
  fast {0.0 2.093  0.65 2.262  1.5 2.472}
}
