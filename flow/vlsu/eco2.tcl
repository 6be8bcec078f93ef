# VLSU ECO 2: overrun sent on its own

set eco(prefix) eco2_

# The register beside each added flop in its function. The flop joins its clock net and scan enable net and
# follows it in its scan chain.
set eco_siblings [dict create \
  {err_store$_DFF_P_} {err_addr[47]$_DFF_P_} \
  {u_apb.record_store$_SDFFCE_PN0P_} {u_apb.record_overrun$_DFFE_PP_} \
  {u_apb.err_store$_SDFFE_PP0P_} {u_apb.err_drop$_SDFFE_PP0P_}]

# Leave two sites of fill beside each new cell, so that it takes no access point of a neighbour's pin. The hold
# mend of release 1.2 abutted its buffers and cost two router tries (DRT-1231) on every build.
set eco(pad_sites) 2

# Repair hold on the new cells to the margins of release 1.2's hold mend, keeping the final 6 ps at FF.
set eco(hold_margin) 12
set eco(setup_margin) 5
