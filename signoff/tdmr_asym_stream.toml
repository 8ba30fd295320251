# ----------------------------------------------------------------------
# tdmr_asym_stream.toml   Top-level sign-off, Release 1.4 asym
# ----------------------------------------------------------------------
include = "signoff/tdmr.limits.toml"
# The bench runs are those of Release 1.3. The Release 1.4 cases run
# inside them (offsets in the partition, controls in the top).
design = "designs/tdmr_asym_stream.json"

[vars]
build       = "build"
variant     = "asym_stream_eco"
trk_variant = "asym_stream_eco"

[files]
synth = "$build/tdmr/results/asap7/tdmr/$variant/1_2_yosys.v"
odb   = "$build/tdmr/results/asap7/tdmr/$variant/6_final.odb"
gds   = "$build/tdmr/results/asap7/tdmr/$variant/6_final.gds"

# Outline and pins stay those of the base database
[frozen]
start  = "$build/tdmr/results/asap7/tdmr/base_stream_eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "asym is implemented in the base outline with identical pins"

[[macro]]
name = "trk"
lef  = "$build/trk/views/$trk_variant/trk.lef"
gds  = "$build/trk/results/asap7/trk/$trk_variant/6_final.gds"
lib  = { slow = "$build/trk/views/$trk_variant/trk_slow.lib", typical = "$build/trk/views/$trk_variant/trk_typical.lib", fast = "$build/trk/views/$trk_variant/trk_fast.lib" }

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
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_trk*.rst_n", "u_trk*.ring_rst_n"]
modes  = ["func"]
reason = "each partition synchronizes both resets itself, which the partition's own sign-off checks"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each into the top's own reset synchronizers"

# Configuration and status handshakes of the ring master (specification,
# section 7)
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_master.u_registers.u_config.request", "u_ring_master.u_registers.u_config.acknowledge",
          "u_ring_master.u_registers.u_config.ready", "u_ring_master.u_registers.u_status.request",
          "u_ring_master.u_registers.u_status.acknowledge"]
reason = "request and acknowledge toggles and the core's ready level, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_reset.second_stage"]
reason = "the ring side's synchronized reset level, into a two-stage synchronizer on clk; the core takes no transfer while it is set"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_master.u_registers.u_config.load_index", "u_ring_master.u_registers.u_config.load_value",
          "u_ring_master.u_registers.u_config.transfer_last"]
reason = "the ring-side transfer register holds from its request toggle until the acknowledge returns; the core loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_master.u_registers.u_status.index"]
to     = ["u_ring_master.u_registers.u_status.capture"]
reason = "the ring side holds the index while its request is outstanding; the capture gate opens on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_master.u_registers.u_status.capture"]
to     = ["u_ring_master.u_registers.u_status.g_shadow[*].value"]
reason = "the core holds the capture until the next request; each shadow's gate opens on the synchronized acknowledge"

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------
# New offsets counted from zero (S2)
[[fault]]
patch = "tests/faults/offset_from_zero.patch"
build = "make stream-src"
fails = "bench:run/test=asym_workload"

# No resend after a ring reset (S3)
[[fault]]
patch = "tests/faults/no_ring_resend.patch"
build = "make stream-src"
fails = "bench:run/test=reset_ring,seed=2"

# Streams start before the resend has loaded (S6)
[[fault]]
patch = "tests/faults/ready_ignored.patch"
build = "make stream-src"
fails = "bench:run/test=reset_core,seed=1,vectors=asym_workload"

# Round counted from the newest stream at the lane's input (C1)
[[fault]]
build = "make stream-src"
patch = "tests/faults/offset_newest_stream.patch"
fails = "bench:run/test=offset_rounds"

# Queue copy keeps a stream that the partition ignored (C1, Release 1.4)
[[fault]]
build = "make stream-src"
patch = "tests/faults/queue_never_retires.patch"
fails = "bench:run/test=controls"
