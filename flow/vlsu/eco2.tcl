# VLSU ECO 2: overrun sent on its own

set eco(prefix) eco2_

# The change adds no register, so no flop joins a clock net or a scan chain.
set eco_siblings [dict create]

# Leave two sites of fill beside each new cell, so that it takes no access point of a neighbour's pin.
set eco(pad_sites) 2

# Repair hold on the new cells to the margins of release 1.2's hold mend, keeping the final 6 ps at FF.
set eco(hold_margin) 12
set eco(setup_margin) 5

# The nets driven anew carry the loads of the enables they replace, up to 65 pins, from a copied gate of the
# synthesis' size, so their slew and capacitance are repaired before the hold.
set eco(repair_design) 1
