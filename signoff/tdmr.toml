# ----------------------------------------------------------------------
# tdmr.toml               Top-level sign-off configuration
# ----------------------------------------------------------------------
include = "signoff/tdmr.limits.toml"
design = "designs/tdmr.json"

[vars]
build   = "build"
variant = "base"

[files]
synth = "$build/tdmr/results/asap7/tdmr/$variant/1_2_yosys.v"
odb   = "$build/tdmr/results/asap7/tdmr/$variant/6_final.odb"
gds   = "$build/tdmr/results/asap7/tdmr/$variant/6_final.gds"

[[macro]]
name = "trk"
lef  = "$build/trk/views/$variant/trk.lef"
gds  = "$build/trk/results/asap7/trk/$variant/6_final.gds"
lib  = { slow = "$build/trk/views/$variant/trk_slow.lib", typical = "$build/trk/views/$variant/trk_typical.lib", fast = "$build/trk/views/$variant/trk_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/tdmr.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/tdmr.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
# AFE, detector and ring budgets are the locked ones; test ports are the
# team's, at 200 ps on either side of the pin.
[[timing.port]]
name       = "*"
input_ns   = [0.0, 0.2]
output_ns  = [0.0, 0.2]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan flops are swapped in after floorplan, and the chains run through the partitions after placement"

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in shift the reset synchronizers pass the pin straight through under scan_mode"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each into the reset synchronizers of the top and of every partition"
