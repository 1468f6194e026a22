# Run 69's last ECO swaps, set in flow/gather_unit/clock.tcl at commit 05719f6, where make runs them

# Flat timing counts the port budgets from the mean clock arrival over every register of the
# unit, the slices' included, which sits a few ps from the top's own mean. On run 65 its last
# ends at SS were elem_data[234] (-1.5 ps), whose register was RVT, and port 3's req_addr[29]
# and req_addr[9] (-1.0 and -0.04 ps) on two strip leaves. The register goes to SLVT and the
# two leaves to LVT, which clocks their 64 registers a few ps later. The cells keep their
# outlines, so nothing is routed again.
set eco_last_swaps {
  u_drain.elem_data\[234\]$_DFFE_PP_ SDFHx1_ASAP7_75t_SL
  trunk_strip3_leaf_8 BUFx12_ASAP7_75t_L
  trunk_strip3_leaf_9 BUFx12_ASAP7_75t_L
}
