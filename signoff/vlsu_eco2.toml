include = "signoff/vlsu.limits.toml"
name = "vlsu-eco2"
design = "build/vlsu_eco2/src/design.json"

# The flat block of about 55,000 cells takes longer than the tools' default time-outs.
patience = 4

[files]
synth = "build/vlsu_eco2/synth.v"
odb = "build/vlsu_eco2/final.odb"
gds = "build/vlsu_eco2/final.gds"

# ECO 1's final database is the start. The change adds no register, so the clock tree and the scan chains stay as
# they are. The 51 gates listed drive nothing after the change (the old load enables of the error record's held data
# and register fields, with their buffers, and the old input cones of the registers whose inputs were copied) and are
# removed. Fill cells under the new cells give way to them, and no other cell moves.
[frozen]
start = "build/vlsu_eco1/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_64221_", "_64223_", "_64231_", "_64233_", "_64240_", "_64242_", "_64248_", "_64250_", "_64259_",
  "_64263_", "_64265_", "_64267_", "_64271_", "_64273_", "_64275_", "_64277_", "_64279_", "_64282_", "_64286_",
  "_64290_", "_64292_", "_64296_", "_64298_", "_64300_", "_64305_", "_64309_", "_64315_", "_64323_", "_64331_",
  "_64333_", "_64335_", "_64337_", "_64339_", "_64343_", "_64344_", "_64345_", "_64346_", "_64347_", "_64348_",
  "_67049_", "_68307_", "_68309_", "_68812_", "_70925_", "_70926_", "_73217_", "_73218_", "_73219_", "_73307_",
  "eco1_2", "place1654"]
reason = "gates left without load when the load enables of the error record's held data and register fields were driven anew and the changed registers' inputs were connected to copies of their new cones"

# Supply feed points: every crossing of an M9 main strap with an M8 main strap of the same net, where the core's
# grid lands on the block's supply pins. The points follow the grid's 19.44 um pitch from the die origin, so a
# change of the die size needs them listed again.
[power]
sources.VDD = [
  ["M9", 9.360, 9.360], ["M9", 9.360, 28.800], ["M9", 9.360, 48.240], ["M9", 9.360, 67.680], ["M9", 9.360, 87.120],
  ["M9", 28.800, 9.360], ["M9", 28.800, 28.800], ["M9", 28.800, 48.240], ["M9", 28.800, 67.680], ["M9", 28.800, 87.120],
  ["M9", 48.240, 9.360], ["M9", 48.240, 28.800], ["M9", 48.240, 48.240], ["M9", 48.240, 67.680], ["M9", 48.240, 87.120],
  ["M9", 67.680, 9.360], ["M9", 67.680, 28.800], ["M9", 67.680, 48.240], ["M9", 67.680, 67.680], ["M9", 67.680, 87.120],
  ["M9", 87.120, 9.360], ["M9", 87.120, 28.800], ["M9", 87.120, 48.240], ["M9", 87.120, 67.680], ["M9", 87.120, 87.120],
  ["M9", 106.560, 9.360], ["M9", 106.560, 28.800], ["M9", 106.560, 48.240], ["M9", 106.560, 67.680], ["M9", 106.560, 87.120],
  ["M9", 126.000, 9.360], ["M9", 126.000, 28.800], ["M9", 126.000, 48.240], ["M9", 126.000, 67.680], ["M9", 126.000, 87.120],
  ["M9", 145.440, 9.360], ["M9", 145.440, 28.800], ["M9", 145.440, 48.240], ["M9", 145.440, 67.680], ["M9", 145.440, 87.120],
  ["M9", 164.880, 9.360], ["M9", 164.880, 28.800], ["M9", 164.880, 48.240], ["M9", 164.880, 67.680], ["M9", 164.880, 87.120],
  ["M9", 184.320, 9.360], ["M9", 184.320, 28.800], ["M9", 184.320, 48.240], ["M9", 184.320, 67.680], ["M9", 184.320, 87.120],
]
sources.VSS = [
  ["M9", 6.160, 6.160], ["M9", 6.160, 25.600], ["M9", 6.160, 45.040], ["M9", 6.160, 64.480], ["M9", 6.160, 83.920],
  ["M9", 25.600, 6.160], ["M9", 25.600, 25.600], ["M9", 25.600, 45.040], ["M9", 25.600, 64.480], ["M9", 25.600, 83.920],
  ["M9", 45.040, 6.160], ["M9", 45.040, 25.600], ["M9", 45.040, 45.040], ["M9", 45.040, 64.480], ["M9", 45.040, 83.920],
  ["M9", 64.480, 6.160], ["M9", 64.480, 25.600], ["M9", 64.480, 45.040], ["M9", 64.480, 64.480], ["M9", 64.480, 83.920],
  ["M9", 83.920, 6.160], ["M9", 83.920, 25.600], ["M9", 83.920, 45.040], ["M9", 83.920, 64.480], ["M9", 83.920, 83.920],
  ["M9", 103.360, 6.160], ["M9", 103.360, 25.600], ["M9", 103.360, 45.040], ["M9", 103.360, 64.480], ["M9", 103.360, 83.920],
  ["M9", 122.800, 6.160], ["M9", 122.800, 25.600], ["M9", 122.800, 45.040], ["M9", 122.800, 64.480], ["M9", 122.800, 83.920],
  ["M9", 142.240, 6.160], ["M9", 142.240, 25.600], ["M9", 142.240, 45.040], ["M9", 142.240, 64.480], ["M9", 142.240, 83.920],
  ["M9", 161.680, 6.160], ["M9", 161.680, 25.600], ["M9", 161.680, 45.040], ["M9", 161.680, 64.480], ["M9", 161.680, 83.920],
  ["M9", 181.120, 6.160], ["M9", 181.120, 25.600], ["M9", 181.120, 45.040], ["M9", 181.120, 64.480], ["M9", 181.120, 83.920],
]

[[mode]]
name = "func"
sdc = ["constraints/vlsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Resets in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset port clears its own two-flop synchronizer, which releases the synchronous reset of its domain"

# Resets in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan_mode selects the reset ports past their synchronizers, so that the tester controls every reset directly"

# Handshake requests and acknowledges, and the core reset seen by the APB status
[[crossing]]
scheme = "synchroniser"
from = ["cfg_req*", "cfg_ack*", "err_req*", "err_ack*", "u_reset_sync.stage2*"]
reason = "each goes through a two-flop vlsu_sync in the receiving domain"

# Held data of the two handshakes
[[crossing]]
scheme = "qualified"
from = ["cfg_data*", "err_data*", "u_apb.record_*"]
reason = "held stable from the request until the synchronized acknowledge, and taken only on the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

# APB inputs with no function
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register block ignores the protection type; only CONFIG bits 5:0 (byte 0) and the STATUS clear bits 9:8 (byte 1) are writable, so the other write data bits and strobes of bytes 2 and 3 have nothing to write"

# The held-data check, which binds into the design and so stands outside the bench, must catch held data that
# changes while a request waits for its acknowledge.
[[fault]]
patch = "tests/cases/held_data_reload.patch"
build = "make eco2-src"
command = "env DESIGN_JSON=build/vlsu_eco2/src/design.json scripts/held_check.sh"
says = "held data changed"

# The held-data check on the patched copy must cover the record's top bit.
[[fault]]
name = "eco2_held_bit65"
build = "make eco2-src && patch -s -p1 -d build/vlsu_eco2/src < tests/cases/held_data_bit65.patch"
command = "env DESIGN_JSON=build/vlsu_eco2/src/design.json scripts/held_check.sh"
says = "held data changed"

# The patched bench must catch a register block that never takes the record's store bit.
[[fault]]
name = "eco2_store_stuck"
build = "make eco2-src && patch -s -p1 -d build/vlsu_eco2/src < tests/cases/eco2_store_stuck.patch"
fails = "bench"

# The bench must catch a pending overrun that waits for the next error, and an overrun-only record taken as an
# error record.
[[fault]]
name = "eco2_overrun_unsent"
build = "make eco2-src && patch -s -p1 -d build/vlsu_eco2/src < tests/cases/eco2_overrun_unsent.patch"
fails = "bench"

[[fault]]
name = "eco2_overrun_valid"
build = "make eco2-src && patch -s -p1 -d build/vlsu_eco2/src < tests/cases/eco2_overrun_valid.patch"
fails = "bench"

# A core reset drops a pending overrun with the other error events it ends.
[[fault]]
name = "eco2_overrun_kept_in_reset"
build = "make eco2-src && patch -s -p1 -d build/vlsu_eco2/src < tests/cases/eco2_overrun_kept_in_reset.patch"
fails = "bench"

# Hold at FF keeps the flow's 6 ps for flat timing at the chip, where hold inside a block reads 4 to 6 ps worse.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

# The ECO's own targets, from the patch that flow/lib/eco_cones.py wrote and the change list of the route stage: two
# nets are driven anew, 46 register inputs are connected to copies of their new cones, 64 gates are copied and three
# buffers split the 65-pin enable, 51 gates are left without load, and 182 nets change pins. The router may move the
# wires of a neighbour of a changed net too, so the rerouted nets may reach twice the changed ones. No start cell
# moves.
[[goal]]
figure = "cells_added"
max = 67

[[goal]]
figure = "cells_removed"
max = 51

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 364
