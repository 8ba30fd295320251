# ----------------------------------------------------------------------
# trk_stream.toml         Track partition sign-off, Release 1.4 base
# ----------------------------------------------------------------------
include = "signoff/trk.limits.toml"
# The bench runs are those of Release 1.3. The Release 1.4 cases run
# inside them (offsets in the partition, controls in the top).
design = "designs/trk_stream.json"

[vars]
build   = "build"
variant = "base_stream_eco"

[files]
synth = "$build/trk/results/asap7/trk/$variant/1_2_yosys.v"
odb   = "$build/trk/results/asap7/trk/$variant/6_final.odb"
gds   = "$build/trk/results/asap7/trk/$variant/6_final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/trk.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/trk.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
# South strip ports meet the top's retiming and offset registers
[[timing.port]]
name       = "*"
input_ns   = [0.0, 0.2]
output_ns  = [0.0, 0.2]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 2.0

# Neighbor decisions and scan hops go straight to the next partition
[[timing.port]]
name       = "west_*_in*"
input_ns   = [0.0, 0.28]

[[timing.port]]
name       = "east_*_in*"
input_ns   = [0.0, 0.28]

[[timing.port]]
name       = "west_*_out*"
output_ns  = [-0.024, 0.65]

[[timing.port]]
name       = "east_*_out*"
output_ns  = [-0.024, 0.65]

[[timing.port]]
name       = "scan_in*"
input_ns   = [0.0, 0.28]

[[timing.port]]
name       = "scan_out*"
output_ns  = [-0.024, 0.65]

# Ring hops, on ring_clk
[[timing.port]]
name       = "ring_*_in"
input_ns   = [0.0, 0.28]

[[timing.port]]
name       = "ring_*_out"
output_ns  = [-0.024, 0.65]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement"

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
reason = "asynchronous resets, each into its own reset synchronizer"

# Configuration and status handshakes (specification, section 7)
[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_config.request", "u_registers.u_config.acknowledge",
          "u_registers.u_config.ready", "u_registers.u_status.request",
          "u_registers.u_status.acknowledge"]
reason = "request and acknowledge toggles and the core's ready level, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_reset.second_stage"]
reason = "the ring side's synchronized reset level, into a two-stage synchronizer on clk; the core takes no transfer while it is set"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_config.load_index", "u_registers.u_config.load_value",
          "u_registers.u_config.transfer_last"]
reason = "the ring-side transfer register holds from its request toggle until the acknowledge returns; the core loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_status.index"]
to     = ["u_registers.u_status.capture"]
reason = "the ring side holds the index while its request is outstanding; the capture gate opens on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_status.capture"]
to     = ["u_registers.u_status.g_shadow[*].value"]
reason = "the core holds the capture until the next request; each shadow's gate opens on the synchronized acknowledge"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
# The top's M6 pairs cross the partition 4.32 um + k * 4.32 um above its
# origin and land on the M5 supply pins there; the partition is fed at
# exactly those points. The sources below are generated from the
# partition's floorplan by scripts/power_sources.tcl.
[power]
sources.VDD = [
    ["M5", 2.784, 4.704], ["M5", 5.376, 4.704], ["M5", 7.968, 4.704], ["M5", 10.560, 4.704], ["M5", 13.152, 4.704], ["M5", 15.744, 4.704], ["M5", 18.336, 4.704], ["M5", 20.928, 4.704], ["M5", 23.520, 4.704], ["M5", 26.112, 4.704], ["M5", 28.704, 4.704], ["M5", 31.296, 4.704], ["M5", 33.888, 4.704], ["M5", 36.480, 4.704], ["M5", 39.072, 4.704], ["M5", 41.664, 4.704], ["M5", 44.256, 4.704], ["M5", 46.848, 4.704], ["M5", 49.440, 4.704], ["M5", 52.032, 4.704], ["M5", 54.624, 4.704], ["M5", 57.216, 4.704], ["M5", 59.808, 4.704], ["M5", 62.400, 4.704], ["M5", 64.992, 4.704], ["M5", 67.584, 4.704], ["M5", 70.176, 4.704], ["M5", 72.768, 4.704], ["M5", 75.360, 4.704], ["M5", 77.952, 4.704], ["M5", 80.544, 4.704], ["M5", 83.136, 4.704], ["M5", 85.728, 4.704], ["M5", 88.320, 4.704], ["M5", 90.912, 4.704], ["M5", 93.504, 4.704], ["M5", 96.096, 4.704], ["M5", 98.688, 4.704],
    ["M5", 2.784, 9.024], ["M5", 5.376, 9.024], ["M5", 7.968, 9.024], ["M5", 10.560, 9.024], ["M5", 13.152, 9.024], ["M5", 15.744, 9.024], ["M5", 18.336, 9.024], ["M5", 20.928, 9.024], ["M5", 23.520, 9.024], ["M5", 26.112, 9.024], ["M5", 28.704, 9.024], ["M5", 31.296, 9.024], ["M5", 33.888, 9.024], ["M5", 36.480, 9.024], ["M5", 39.072, 9.024], ["M5", 41.664, 9.024], ["M5", 44.256, 9.024], ["M5", 46.848, 9.024], ["M5", 49.440, 9.024], ["M5", 52.032, 9.024], ["M5", 54.624, 9.024], ["M5", 57.216, 9.024], ["M5", 59.808, 9.024], ["M5", 62.400, 9.024], ["M5", 64.992, 9.024], ["M5", 67.584, 9.024], ["M5", 70.176, 9.024], ["M5", 72.768, 9.024], ["M5", 75.360, 9.024], ["M5", 77.952, 9.024], ["M5", 80.544, 9.024], ["M5", 83.136, 9.024], ["M5", 85.728, 9.024], ["M5", 88.320, 9.024], ["M5", 90.912, 9.024], ["M5", 93.504, 9.024], ["M5", 96.096, 9.024], ["M5", 98.688, 9.024],
    ["M5", 2.784, 13.344], ["M5", 5.376, 13.344], ["M5", 7.968, 13.344], ["M5", 10.560, 13.344], ["M5", 13.152, 13.344], ["M5", 15.744, 13.344], ["M5", 18.336, 13.344], ["M5", 20.928, 13.344], ["M5", 23.520, 13.344], ["M5", 26.112, 13.344], ["M5", 28.704, 13.344], ["M5", 31.296, 13.344], ["M5", 33.888, 13.344], ["M5", 36.480, 13.344], ["M5", 39.072, 13.344], ["M5", 41.664, 13.344], ["M5", 44.256, 13.344], ["M5", 46.848, 13.344], ["M5", 49.440, 13.344], ["M5", 52.032, 13.344], ["M5", 54.624, 13.344], ["M5", 57.216, 13.344], ["M5", 59.808, 13.344], ["M5", 62.400, 13.344], ["M5", 64.992, 13.344], ["M5", 67.584, 13.344], ["M5", 70.176, 13.344], ["M5", 72.768, 13.344], ["M5", 75.360, 13.344], ["M5", 77.952, 13.344], ["M5", 80.544, 13.344], ["M5", 83.136, 13.344], ["M5", 85.728, 13.344], ["M5", 88.320, 13.344], ["M5", 90.912, 13.344], ["M5", 93.504, 13.344], ["M5", 96.096, 13.344], ["M5", 98.688, 13.344],
    ["M5", 2.784, 17.664], ["M5", 5.376, 17.664], ["M5", 7.968, 17.664], ["M5", 10.560, 17.664], ["M5", 13.152, 17.664], ["M5", 15.744, 17.664], ["M5", 18.336, 17.664], ["M5", 20.928, 17.664], ["M5", 23.520, 17.664], ["M5", 26.112, 17.664], ["M5", 28.704, 17.664], ["M5", 31.296, 17.664], ["M5", 33.888, 17.664], ["M5", 36.480, 17.664], ["M5", 39.072, 17.664], ["M5", 41.664, 17.664], ["M5", 44.256, 17.664], ["M5", 46.848, 17.664], ["M5", 49.440, 17.664], ["M5", 52.032, 17.664], ["M5", 54.624, 17.664], ["M5", 57.216, 17.664], ["M5", 59.808, 17.664], ["M5", 62.400, 17.664], ["M5", 64.992, 17.664], ["M5", 67.584, 17.664], ["M5", 70.176, 17.664], ["M5", 72.768, 17.664], ["M5", 75.360, 17.664], ["M5", 77.952, 17.664], ["M5", 80.544, 17.664], ["M5", 83.136, 17.664], ["M5", 85.728, 17.664], ["M5", 88.320, 17.664], ["M5", 90.912, 17.664], ["M5", 93.504, 17.664], ["M5", 96.096, 17.664], ["M5", 98.688, 17.664],
    ["M5", 2.784, 21.984], ["M5", 5.376, 21.984], ["M5", 7.968, 21.984], ["M5", 10.560, 21.984], ["M5", 13.152, 21.984], ["M5", 15.744, 21.984], ["M5", 18.336, 21.984], ["M5", 20.928, 21.984], ["M5", 23.520, 21.984], ["M5", 26.112, 21.984], ["M5", 28.704, 21.984], ["M5", 31.296, 21.984], ["M5", 33.888, 21.984], ["M5", 36.480, 21.984], ["M5", 39.072, 21.984], ["M5", 41.664, 21.984], ["M5", 44.256, 21.984], ["M5", 46.848, 21.984], ["M5", 49.440, 21.984], ["M5", 52.032, 21.984], ["M5", 54.624, 21.984], ["M5", 57.216, 21.984], ["M5", 59.808, 21.984], ["M5", 62.400, 21.984], ["M5", 64.992, 21.984], ["M5", 67.584, 21.984], ["M5", 70.176, 21.984], ["M5", 72.768, 21.984], ["M5", 75.360, 21.984], ["M5", 77.952, 21.984], ["M5", 80.544, 21.984], ["M5", 83.136, 21.984], ["M5", 85.728, 21.984], ["M5", 88.320, 21.984], ["M5", 90.912, 21.984], ["M5", 93.504, 21.984], ["M5", 96.096, 21.984], ["M5", 98.688, 21.984],
    ["M5", 2.784, 26.304], ["M5", 5.376, 26.304], ["M5", 7.968, 26.304], ["M5", 10.560, 26.304], ["M5", 13.152, 26.304], ["M5", 15.744, 26.304], ["M5", 18.336, 26.304], ["M5", 20.928, 26.304], ["M5", 23.520, 26.304], ["M5", 26.112, 26.304], ["M5", 28.704, 26.304], ["M5", 31.296, 26.304], ["M5", 33.888, 26.304], ["M5", 36.480, 26.304], ["M5", 39.072, 26.304], ["M5", 41.664, 26.304], ["M5", 44.256, 26.304], ["M5", 46.848, 26.304], ["M5", 49.440, 26.304], ["M5", 52.032, 26.304], ["M5", 54.624, 26.304], ["M5", 57.216, 26.304], ["M5", 59.808, 26.304], ["M5", 62.400, 26.304], ["M5", 64.992, 26.304], ["M5", 67.584, 26.304], ["M5", 70.176, 26.304], ["M5", 72.768, 26.304], ["M5", 75.360, 26.304], ["M5", 77.952, 26.304], ["M5", 80.544, 26.304], ["M5", 83.136, 26.304], ["M5", 85.728, 26.304], ["M5", 88.320, 26.304], ["M5", 90.912, 26.304], ["M5", 93.504, 26.304], ["M5", 96.096, 26.304], ["M5", 98.688, 26.304],
    ["M5", 2.784, 30.624], ["M5", 5.376, 30.624], ["M5", 7.968, 30.624], ["M5", 10.560, 30.624], ["M5", 13.152, 30.624], ["M5", 15.744, 30.624], ["M5", 18.336, 30.624], ["M5", 20.928, 30.624], ["M5", 23.520, 30.624], ["M5", 26.112, 30.624], ["M5", 28.704, 30.624], ["M5", 31.296, 30.624], ["M5", 33.888, 30.624], ["M5", 36.480, 30.624], ["M5", 39.072, 30.624], ["M5", 41.664, 30.624], ["M5", 44.256, 30.624], ["M5", 46.848, 30.624], ["M5", 49.440, 30.624], ["M5", 52.032, 30.624], ["M5", 54.624, 30.624], ["M5", 57.216, 30.624], ["M5", 59.808, 30.624], ["M5", 62.400, 30.624], ["M5", 64.992, 30.624], ["M5", 67.584, 30.624], ["M5", 70.176, 30.624], ["M5", 72.768, 30.624], ["M5", 75.360, 30.624], ["M5", 77.952, 30.624], ["M5", 80.544, 30.624], ["M5", 83.136, 30.624], ["M5", 85.728, 30.624], ["M5", 88.320, 30.624], ["M5", 90.912, 30.624], ["M5", 93.504, 30.624], ["M5", 96.096, 30.624], ["M5", 98.688, 30.624],
    ["M5", 2.784, 34.944], ["M5", 5.376, 34.944], ["M5", 7.968, 34.944], ["M5", 10.560, 34.944], ["M5", 13.152, 34.944], ["M5", 15.744, 34.944], ["M5", 18.336, 34.944], ["M5", 20.928, 34.944], ["M5", 23.520, 34.944], ["M5", 26.112, 34.944], ["M5", 28.704, 34.944], ["M5", 31.296, 34.944], ["M5", 33.888, 34.944], ["M5", 36.480, 34.944], ["M5", 39.072, 34.944], ["M5", 41.664, 34.944], ["M5", 44.256, 34.944], ["M5", 46.848, 34.944], ["M5", 49.440, 34.944], ["M5", 52.032, 34.944], ["M5", 54.624, 34.944], ["M5", 57.216, 34.944], ["M5", 59.808, 34.944], ["M5", 62.400, 34.944], ["M5", 64.992, 34.944], ["M5", 67.584, 34.944], ["M5", 70.176, 34.944], ["M5", 72.768, 34.944], ["M5", 75.360, 34.944], ["M5", 77.952, 34.944], ["M5", 80.544, 34.944], ["M5", 83.136, 34.944], ["M5", 85.728, 34.944], ["M5", 88.320, 34.944], ["M5", 90.912, 34.944], ["M5", 93.504, 34.944], ["M5", 96.096, 34.944], ["M5", 98.688, 34.944],
    ["M5", 2.784, 39.264], ["M5", 5.376, 39.264], ["M5", 7.968, 39.264], ["M5", 10.560, 39.264], ["M5", 13.152, 39.264], ["M5", 15.744, 39.264], ["M5", 18.336, 39.264], ["M5", 20.928, 39.264], ["M5", 23.520, 39.264], ["M5", 26.112, 39.264], ["M5", 28.704, 39.264], ["M5", 31.296, 39.264], ["M5", 33.888, 39.264], ["M5", 36.480, 39.264], ["M5", 39.072, 39.264], ["M5", 41.664, 39.264], ["M5", 44.256, 39.264], ["M5", 46.848, 39.264], ["M5", 49.440, 39.264], ["M5", 52.032, 39.264], ["M5", 54.624, 39.264], ["M5", 57.216, 39.264], ["M5", 59.808, 39.264], ["M5", 62.400, 39.264], ["M5", 64.992, 39.264], ["M5", 67.584, 39.264], ["M5", 70.176, 39.264], ["M5", 72.768, 39.264], ["M5", 75.360, 39.264], ["M5", 77.952, 39.264], ["M5", 80.544, 39.264], ["M5", 83.136, 39.264], ["M5", 85.728, 39.264], ["M5", 88.320, 39.264], ["M5", 90.912, 39.264], ["M5", 93.504, 39.264], ["M5", 96.096, 39.264], ["M5", 98.688, 39.264],
    ["M5", 2.784, 43.584], ["M5", 5.376, 43.584], ["M5", 7.968, 43.584], ["M5", 10.560, 43.584], ["M5", 13.152, 43.584], ["M5", 15.744, 43.584], ["M5", 18.336, 43.584], ["M5", 20.928, 43.584], ["M5", 23.520, 43.584], ["M5", 26.112, 43.584], ["M5", 28.704, 43.584], ["M5", 31.296, 43.584], ["M5", 33.888, 43.584], ["M5", 36.480, 43.584], ["M5", 39.072, 43.584], ["M5", 41.664, 43.584], ["M5", 44.256, 43.584], ["M5", 46.848, 43.584], ["M5", 49.440, 43.584], ["M5", 52.032, 43.584], ["M5", 54.624, 43.584], ["M5", 57.216, 43.584], ["M5", 59.808, 43.584], ["M5", 62.400, 43.584], ["M5", 64.992, 43.584], ["M5", 67.584, 43.584], ["M5", 70.176, 43.584], ["M5", 72.768, 43.584], ["M5", 75.360, 43.584], ["M5", 77.952, 43.584], ["M5", 80.544, 43.584], ["M5", 83.136, 43.584], ["M5", 85.728, 43.584], ["M5", 88.320, 43.584], ["M5", 90.912, 43.584], ["M5", 93.504, 43.584], ["M5", 96.096, 43.584], ["M5", 98.688, 43.584],
    ["M5", 2.784, 47.904], ["M5", 5.376, 47.904], ["M5", 7.968, 47.904], ["M5", 10.560, 47.904], ["M5", 13.152, 47.904], ["M5", 15.744, 47.904], ["M5", 18.336, 47.904], ["M5", 20.928, 47.904], ["M5", 23.520, 47.904], ["M5", 26.112, 47.904], ["M5", 28.704, 47.904], ["M5", 31.296, 47.904], ["M5", 33.888, 47.904], ["M5", 36.480, 47.904], ["M5", 39.072, 47.904], ["M5", 41.664, 47.904], ["M5", 44.256, 47.904], ["M5", 46.848, 47.904], ["M5", 49.440, 47.904], ["M5", 52.032, 47.904], ["M5", 54.624, 47.904], ["M5", 57.216, 47.904], ["M5", 59.808, 47.904], ["M5", 62.400, 47.904], ["M5", 64.992, 47.904], ["M5", 67.584, 47.904], ["M5", 70.176, 47.904], ["M5", 72.768, 47.904], ["M5", 75.360, 47.904], ["M5", 77.952, 47.904], ["M5", 80.544, 47.904], ["M5", 83.136, 47.904], ["M5", 85.728, 47.904], ["M5", 88.320, 47.904], ["M5", 90.912, 47.904], ["M5", 93.504, 47.904], ["M5", 96.096, 47.904], ["M5", 98.688, 47.904],
    ["M5", 2.784, 52.224], ["M5", 5.376, 52.224], ["M5", 7.968, 52.224], ["M5", 10.560, 52.224], ["M5", 13.152, 52.224], ["M5", 15.744, 52.224], ["M5", 18.336, 52.224], ["M5", 20.928, 52.224], ["M5", 23.520, 52.224], ["M5", 26.112, 52.224], ["M5", 28.704, 52.224], ["M5", 31.296, 52.224], ["M5", 33.888, 52.224], ["M5", 36.480, 52.224], ["M5", 39.072, 52.224], ["M5", 41.664, 52.224], ["M5", 44.256, 52.224], ["M5", 46.848, 52.224], ["M5", 49.440, 52.224], ["M5", 52.032, 52.224], ["M5", 54.624, 52.224], ["M5", 57.216, 52.224], ["M5", 59.808, 52.224], ["M5", 62.400, 52.224], ["M5", 64.992, 52.224], ["M5", 67.584, 52.224], ["M5", 70.176, 52.224], ["M5", 72.768, 52.224], ["M5", 75.360, 52.224], ["M5", 77.952, 52.224], ["M5", 80.544, 52.224], ["M5", 83.136, 52.224], ["M5", 85.728, 52.224], ["M5", 88.320, 52.224], ["M5", 90.912, 52.224], ["M5", 93.504, 52.224], ["M5", 96.096, 52.224], ["M5", 98.688, 52.224],
    ["M5", 2.784, 56.544], ["M5", 5.376, 56.544], ["M5", 7.968, 56.544], ["M5", 10.560, 56.544], ["M5", 13.152, 56.544], ["M5", 15.744, 56.544], ["M5", 18.336, 56.544], ["M5", 20.928, 56.544], ["M5", 23.520, 56.544], ["M5", 26.112, 56.544], ["M5", 28.704, 56.544], ["M5", 31.296, 56.544], ["M5", 33.888, 56.544], ["M5", 36.480, 56.544], ["M5", 39.072, 56.544], ["M5", 41.664, 56.544], ["M5", 44.256, 56.544], ["M5", 46.848, 56.544], ["M5", 49.440, 56.544], ["M5", 52.032, 56.544], ["M5", 54.624, 56.544], ["M5", 57.216, 56.544], ["M5", 59.808, 56.544], ["M5", 62.400, 56.544], ["M5", 64.992, 56.544], ["M5", 67.584, 56.544], ["M5", 70.176, 56.544], ["M5", 72.768, 56.544], ["M5", 75.360, 56.544], ["M5", 77.952, 56.544], ["M5", 80.544, 56.544], ["M5", 83.136, 56.544], ["M5", 85.728, 56.544], ["M5", 88.320, 56.544], ["M5", 90.912, 56.544], ["M5", 93.504, 56.544], ["M5", 96.096, 56.544], ["M5", 98.688, 56.544],
    ["M5", 2.784, 60.864], ["M5", 5.376, 60.864], ["M5", 7.968, 60.864], ["M5", 10.560, 60.864], ["M5", 13.152, 60.864], ["M5", 15.744, 60.864], ["M5", 18.336, 60.864], ["M5", 20.928, 60.864], ["M5", 23.520, 60.864], ["M5", 26.112, 60.864], ["M5", 28.704, 60.864], ["M5", 31.296, 60.864], ["M5", 33.888, 60.864], ["M5", 36.480, 60.864], ["M5", 39.072, 60.864], ["M5", 41.664, 60.864], ["M5", 44.256, 60.864], ["M5", 46.848, 60.864], ["M5", 49.440, 60.864], ["M5", 52.032, 60.864], ["M5", 54.624, 60.864], ["M5", 57.216, 60.864], ["M5", 59.808, 60.864], ["M5", 62.400, 60.864], ["M5", 64.992, 60.864], ["M5", 67.584, 60.864], ["M5", 70.176, 60.864], ["M5", 72.768, 60.864], ["M5", 75.360, 60.864], ["M5", 77.952, 60.864], ["M5", 80.544, 60.864], ["M5", 83.136, 60.864], ["M5", 85.728, 60.864], ["M5", 88.320, 60.864], ["M5", 90.912, 60.864], ["M5", 93.504, 60.864], ["M5", 96.096, 60.864], ["M5", 98.688, 60.864],
    ["M5", 2.784, 65.184], ["M5", 5.376, 65.184], ["M5", 7.968, 65.184], ["M5", 10.560, 65.184], ["M5", 13.152, 65.184], ["M5", 15.744, 65.184], ["M5", 18.336, 65.184], ["M5", 20.928, 65.184], ["M5", 23.520, 65.184], ["M5", 26.112, 65.184], ["M5", 28.704, 65.184], ["M5", 31.296, 65.184], ["M5", 33.888, 65.184], ["M5", 36.480, 65.184], ["M5", 39.072, 65.184], ["M5", 41.664, 65.184], ["M5", 44.256, 65.184], ["M5", 46.848, 65.184], ["M5", 49.440, 65.184], ["M5", 52.032, 65.184], ["M5", 54.624, 65.184], ["M5", 57.216, 65.184], ["M5", 59.808, 65.184], ["M5", 62.400, 65.184], ["M5", 64.992, 65.184], ["M5", 67.584, 65.184], ["M5", 70.176, 65.184], ["M5", 72.768, 65.184], ["M5", 75.360, 65.184], ["M5", 77.952, 65.184], ["M5", 80.544, 65.184], ["M5", 83.136, 65.184], ["M5", 85.728, 65.184], ["M5", 88.320, 65.184], ["M5", 90.912, 65.184], ["M5", 93.504, 65.184], ["M5", 96.096, 65.184], ["M5", 98.688, 65.184],
    ["M5", 2.784, 69.504], ["M5", 5.376, 69.504], ["M5", 7.968, 69.504], ["M5", 10.560, 69.504], ["M5", 13.152, 69.504], ["M5", 15.744, 69.504], ["M5", 18.336, 69.504], ["M5", 20.928, 69.504], ["M5", 23.520, 69.504], ["M5", 26.112, 69.504], ["M5", 28.704, 69.504], ["M5", 31.296, 69.504], ["M5", 33.888, 69.504], ["M5", 36.480, 69.504], ["M5", 39.072, 69.504], ["M5", 41.664, 69.504], ["M5", 44.256, 69.504], ["M5", 46.848, 69.504], ["M5", 49.440, 69.504], ["M5", 52.032, 69.504], ["M5", 54.624, 69.504], ["M5", 57.216, 69.504], ["M5", 59.808, 69.504], ["M5", 62.400, 69.504], ["M5", 64.992, 69.504], ["M5", 67.584, 69.504], ["M5", 70.176, 69.504], ["M5", 72.768, 69.504], ["M5", 75.360, 69.504], ["M5", 77.952, 69.504], ["M5", 80.544, 69.504], ["M5", 83.136, 69.504], ["M5", 85.728, 69.504], ["M5", 88.320, 69.504], ["M5", 90.912, 69.504], ["M5", 93.504, 69.504], ["M5", 96.096, 69.504], ["M5", 98.688, 69.504],
    ["M5", 2.784, 73.824], ["M5", 5.376, 73.824], ["M5", 7.968, 73.824], ["M5", 10.560, 73.824], ["M5", 13.152, 73.824], ["M5", 15.744, 73.824], ["M5", 18.336, 73.824], ["M5", 20.928, 73.824], ["M5", 23.520, 73.824], ["M5", 26.112, 73.824], ["M5", 28.704, 73.824], ["M5", 31.296, 73.824], ["M5", 33.888, 73.824], ["M5", 36.480, 73.824], ["M5", 39.072, 73.824], ["M5", 41.664, 73.824], ["M5", 44.256, 73.824], ["M5", 46.848, 73.824], ["M5", 49.440, 73.824], ["M5", 52.032, 73.824], ["M5", 54.624, 73.824], ["M5", 57.216, 73.824], ["M5", 59.808, 73.824], ["M5", 62.400, 73.824], ["M5", 64.992, 73.824], ["M5", 67.584, 73.824], ["M5", 70.176, 73.824], ["M5", 72.768, 73.824], ["M5", 75.360, 73.824], ["M5", 77.952, 73.824], ["M5", 80.544, 73.824], ["M5", 83.136, 73.824], ["M5", 85.728, 73.824], ["M5", 88.320, 73.824], ["M5", 90.912, 73.824], ["M5", 93.504, 73.824], ["M5", 96.096, 73.824], ["M5", 98.688, 73.824],
    ["M5", 2.784, 78.144], ["M5", 5.376, 78.144], ["M5", 7.968, 78.144], ["M5", 10.560, 78.144], ["M5", 13.152, 78.144], ["M5", 15.744, 78.144], ["M5", 18.336, 78.144], ["M5", 20.928, 78.144], ["M5", 23.520, 78.144], ["M5", 26.112, 78.144], ["M5", 28.704, 78.144], ["M5", 31.296, 78.144], ["M5", 33.888, 78.144], ["M5", 36.480, 78.144], ["M5", 39.072, 78.144], ["M5", 41.664, 78.144], ["M5", 44.256, 78.144], ["M5", 46.848, 78.144], ["M5", 49.440, 78.144], ["M5", 52.032, 78.144], ["M5", 54.624, 78.144], ["M5", 57.216, 78.144], ["M5", 59.808, 78.144], ["M5", 62.400, 78.144], ["M5", 64.992, 78.144], ["M5", 67.584, 78.144], ["M5", 70.176, 78.144], ["M5", 72.768, 78.144], ["M5", 75.360, 78.144], ["M5", 77.952, 78.144], ["M5", 80.544, 78.144], ["M5", 83.136, 78.144], ["M5", 85.728, 78.144], ["M5", 88.320, 78.144], ["M5", 90.912, 78.144], ["M5", 93.504, 78.144], ["M5", 96.096, 78.144], ["M5", 98.688, 78.144],
    ["M5", 2.784, 82.464], ["M5", 5.376, 82.464], ["M5", 7.968, 82.464], ["M5", 10.560, 82.464], ["M5", 13.152, 82.464], ["M5", 15.744, 82.464], ["M5", 18.336, 82.464], ["M5", 20.928, 82.464], ["M5", 23.520, 82.464], ["M5", 26.112, 82.464], ["M5", 28.704, 82.464], ["M5", 31.296, 82.464], ["M5", 33.888, 82.464], ["M5", 36.480, 82.464], ["M5", 39.072, 82.464], ["M5", 41.664, 82.464], ["M5", 44.256, 82.464], ["M5", 46.848, 82.464], ["M5", 49.440, 82.464], ["M5", 52.032, 82.464], ["M5", 54.624, 82.464], ["M5", 57.216, 82.464], ["M5", 59.808, 82.464], ["M5", 62.400, 82.464], ["M5", 64.992, 82.464], ["M5", 67.584, 82.464], ["M5", 70.176, 82.464], ["M5", 72.768, 82.464], ["M5", 75.360, 82.464], ["M5", 77.952, 82.464], ["M5", 80.544, 82.464], ["M5", 83.136, 82.464], ["M5", 85.728, 82.464], ["M5", 88.320, 82.464], ["M5", 90.912, 82.464], ["M5", 93.504, 82.464], ["M5", 96.096, 82.464], ["M5", 98.688, 82.464],
    ["M5", 2.784, 86.784], ["M5", 5.376, 86.784], ["M5", 7.968, 86.784], ["M5", 10.560, 86.784], ["M5", 13.152, 86.784], ["M5", 15.744, 86.784], ["M5", 18.336, 86.784], ["M5", 20.928, 86.784], ["M5", 23.520, 86.784], ["M5", 26.112, 86.784], ["M5", 28.704, 86.784], ["M5", 31.296, 86.784], ["M5", 33.888, 86.784], ["M5", 36.480, 86.784], ["M5", 39.072, 86.784], ["M5", 41.664, 86.784], ["M5", 44.256, 86.784], ["M5", 46.848, 86.784], ["M5", 49.440, 86.784], ["M5", 52.032, 86.784], ["M5", 54.624, 86.784], ["M5", 57.216, 86.784], ["M5", 59.808, 86.784], ["M5", 62.400, 86.784], ["M5", 64.992, 86.784], ["M5", 67.584, 86.784], ["M5", 70.176, 86.784], ["M5", 72.768, 86.784], ["M5", 75.360, 86.784], ["M5", 77.952, 86.784], ["M5", 80.544, 86.784], ["M5", 83.136, 86.784], ["M5", 85.728, 86.784], ["M5", 88.320, 86.784], ["M5", 90.912, 86.784], ["M5", 93.504, 86.784], ["M5", 96.096, 86.784], ["M5", 98.688, 86.784],
    ["M5", 2.784, 91.104], ["M5", 5.376, 91.104], ["M5", 7.968, 91.104], ["M5", 10.560, 91.104], ["M5", 13.152, 91.104], ["M5", 15.744, 91.104], ["M5", 18.336, 91.104], ["M5", 20.928, 91.104], ["M5", 23.520, 91.104], ["M5", 26.112, 91.104], ["M5", 28.704, 91.104], ["M5", 31.296, 91.104], ["M5", 33.888, 91.104], ["M5", 36.480, 91.104], ["M5", 39.072, 91.104], ["M5", 41.664, 91.104], ["M5", 44.256, 91.104], ["M5", 46.848, 91.104], ["M5", 49.440, 91.104], ["M5", 52.032, 91.104], ["M5", 54.624, 91.104], ["M5", 57.216, 91.104], ["M5", 59.808, 91.104], ["M5", 62.400, 91.104], ["M5", 64.992, 91.104], ["M5", 67.584, 91.104], ["M5", 70.176, 91.104], ["M5", 72.768, 91.104], ["M5", 75.360, 91.104], ["M5", 77.952, 91.104], ["M5", 80.544, 91.104], ["M5", 83.136, 91.104], ["M5", 85.728, 91.104], ["M5", 88.320, 91.104], ["M5", 90.912, 91.104], ["M5", 93.504, 91.104], ["M5", 96.096, 91.104], ["M5", 98.688, 91.104],
    ["M5", 2.784, 95.424], ["M5", 5.376, 95.424], ["M5", 7.968, 95.424], ["M5", 10.560, 95.424], ["M5", 13.152, 95.424], ["M5", 15.744, 95.424], ["M5", 18.336, 95.424], ["M5", 20.928, 95.424], ["M5", 23.520, 95.424], ["M5", 26.112, 95.424], ["M5", 28.704, 95.424], ["M5", 31.296, 95.424], ["M5", 33.888, 95.424], ["M5", 36.480, 95.424], ["M5", 39.072, 95.424], ["M5", 41.664, 95.424], ["M5", 44.256, 95.424], ["M5", 46.848, 95.424], ["M5", 49.440, 95.424], ["M5", 52.032, 95.424], ["M5", 54.624, 95.424], ["M5", 57.216, 95.424], ["M5", 59.808, 95.424], ["M5", 62.400, 95.424], ["M5", 64.992, 95.424], ["M5", 67.584, 95.424], ["M5", 70.176, 95.424], ["M5", 72.768, 95.424], ["M5", 75.360, 95.424], ["M5", 77.952, 95.424], ["M5", 80.544, 95.424], ["M5", 83.136, 95.424], ["M5", 85.728, 95.424], ["M5", 88.320, 95.424], ["M5", 90.912, 95.424], ["M5", 93.504, 95.424], ["M5", 96.096, 95.424], ["M5", 98.688, 95.424],
]
sources.VSS = [
    ["M5", 2.592, 4.320], ["M5", 5.184, 4.320], ["M5", 7.776, 4.320], ["M5", 10.368, 4.320], ["M5", 12.960, 4.320], ["M5", 15.552, 4.320], ["M5", 18.144, 4.320], ["M5", 20.736, 4.320], ["M5", 23.328, 4.320], ["M5", 25.920, 4.320], ["M5", 28.512, 4.320], ["M5", 31.104, 4.320], ["M5", 33.696, 4.320], ["M5", 36.288, 4.320], ["M5", 38.880, 4.320], ["M5", 41.472, 4.320], ["M5", 44.064, 4.320], ["M5", 46.656, 4.320], ["M5", 49.248, 4.320], ["M5", 51.840, 4.320], ["M5", 54.432, 4.320], ["M5", 57.024, 4.320], ["M5", 59.616, 4.320], ["M5", 62.208, 4.320], ["M5", 64.800, 4.320], ["M5", 67.392, 4.320], ["M5", 69.984, 4.320], ["M5", 72.576, 4.320], ["M5", 75.168, 4.320], ["M5", 77.760, 4.320], ["M5", 80.352, 4.320], ["M5", 82.944, 4.320], ["M5", 85.536, 4.320], ["M5", 88.128, 4.320], ["M5", 90.720, 4.320], ["M5", 93.312, 4.320], ["M5", 95.904, 4.320], ["M5", 98.496, 4.320],
    ["M5", 2.592, 8.640], ["M5", 5.184, 8.640], ["M5", 7.776, 8.640], ["M5", 10.368, 8.640], ["M5", 12.960, 8.640], ["M5", 15.552, 8.640], ["M5", 18.144, 8.640], ["M5", 20.736, 8.640], ["M5", 23.328, 8.640], ["M5", 25.920, 8.640], ["M5", 28.512, 8.640], ["M5", 31.104, 8.640], ["M5", 33.696, 8.640], ["M5", 36.288, 8.640], ["M5", 38.880, 8.640], ["M5", 41.472, 8.640], ["M5", 44.064, 8.640], ["M5", 46.656, 8.640], ["M5", 49.248, 8.640], ["M5", 51.840, 8.640], ["M5", 54.432, 8.640], ["M5", 57.024, 8.640], ["M5", 59.616, 8.640], ["M5", 62.208, 8.640], ["M5", 64.800, 8.640], ["M5", 67.392, 8.640], ["M5", 69.984, 8.640], ["M5", 72.576, 8.640], ["M5", 75.168, 8.640], ["M5", 77.760, 8.640], ["M5", 80.352, 8.640], ["M5", 82.944, 8.640], ["M5", 85.536, 8.640], ["M5", 88.128, 8.640], ["M5", 90.720, 8.640], ["M5", 93.312, 8.640], ["M5", 95.904, 8.640], ["M5", 98.496, 8.640],
    ["M5", 2.592, 12.960], ["M5", 5.184, 12.960], ["M5", 7.776, 12.960], ["M5", 10.368, 12.960], ["M5", 12.960, 12.960], ["M5", 15.552, 12.960], ["M5", 18.144, 12.960], ["M5", 20.736, 12.960], ["M5", 23.328, 12.960], ["M5", 25.920, 12.960], ["M5", 28.512, 12.960], ["M5", 31.104, 12.960], ["M5", 33.696, 12.960], ["M5", 36.288, 12.960], ["M5", 38.880, 12.960], ["M5", 41.472, 12.960], ["M5", 44.064, 12.960], ["M5", 46.656, 12.960], ["M5", 49.248, 12.960], ["M5", 51.840, 12.960], ["M5", 54.432, 12.960], ["M5", 57.024, 12.960], ["M5", 59.616, 12.960], ["M5", 62.208, 12.960], ["M5", 64.800, 12.960], ["M5", 67.392, 12.960], ["M5", 69.984, 12.960], ["M5", 72.576, 12.960], ["M5", 75.168, 12.960], ["M5", 77.760, 12.960], ["M5", 80.352, 12.960], ["M5", 82.944, 12.960], ["M5", 85.536, 12.960], ["M5", 88.128, 12.960], ["M5", 90.720, 12.960], ["M5", 93.312, 12.960], ["M5", 95.904, 12.960], ["M5", 98.496, 12.960],
    ["M5", 2.592, 17.280], ["M5", 5.184, 17.280], ["M5", 7.776, 17.280], ["M5", 10.368, 17.280], ["M5", 12.960, 17.280], ["M5", 15.552, 17.280], ["M5", 18.144, 17.280], ["M5", 20.736, 17.280], ["M5", 23.328, 17.280], ["M5", 25.920, 17.280], ["M5", 28.512, 17.280], ["M5", 31.104, 17.280], ["M5", 33.696, 17.280], ["M5", 36.288, 17.280], ["M5", 38.880, 17.280], ["M5", 41.472, 17.280], ["M5", 44.064, 17.280], ["M5", 46.656, 17.280], ["M5", 49.248, 17.280], ["M5", 51.840, 17.280], ["M5", 54.432, 17.280], ["M5", 57.024, 17.280], ["M5", 59.616, 17.280], ["M5", 62.208, 17.280], ["M5", 64.800, 17.280], ["M5", 67.392, 17.280], ["M5", 69.984, 17.280], ["M5", 72.576, 17.280], ["M5", 75.168, 17.280], ["M5", 77.760, 17.280], ["M5", 80.352, 17.280], ["M5", 82.944, 17.280], ["M5", 85.536, 17.280], ["M5", 88.128, 17.280], ["M5", 90.720, 17.280], ["M5", 93.312, 17.280], ["M5", 95.904, 17.280], ["M5", 98.496, 17.280],
    ["M5", 2.592, 21.600], ["M5", 5.184, 21.600], ["M5", 7.776, 21.600], ["M5", 10.368, 21.600], ["M5", 12.960, 21.600], ["M5", 15.552, 21.600], ["M5", 18.144, 21.600], ["M5", 20.736, 21.600], ["M5", 23.328, 21.600], ["M5", 25.920, 21.600], ["M5", 28.512, 21.600], ["M5", 31.104, 21.600], ["M5", 33.696, 21.600], ["M5", 36.288, 21.600], ["M5", 38.880, 21.600], ["M5", 41.472, 21.600], ["M5", 44.064, 21.600], ["M5", 46.656, 21.600], ["M5", 49.248, 21.600], ["M5", 51.840, 21.600], ["M5", 54.432, 21.600], ["M5", 57.024, 21.600], ["M5", 59.616, 21.600], ["M5", 62.208, 21.600], ["M5", 64.800, 21.600], ["M5", 67.392, 21.600], ["M5", 69.984, 21.600], ["M5", 72.576, 21.600], ["M5", 75.168, 21.600], ["M5", 77.760, 21.600], ["M5", 80.352, 21.600], ["M5", 82.944, 21.600], ["M5", 85.536, 21.600], ["M5", 88.128, 21.600], ["M5", 90.720, 21.600], ["M5", 93.312, 21.600], ["M5", 95.904, 21.600], ["M5", 98.496, 21.600],
    ["M5", 2.592, 25.920], ["M5", 5.184, 25.920], ["M5", 7.776, 25.920], ["M5", 10.368, 25.920], ["M5", 12.960, 25.920], ["M5", 15.552, 25.920], ["M5", 18.144, 25.920], ["M5", 20.736, 25.920], ["M5", 23.328, 25.920], ["M5", 25.920, 25.920], ["M5", 28.512, 25.920], ["M5", 31.104, 25.920], ["M5", 33.696, 25.920], ["M5", 36.288, 25.920], ["M5", 38.880, 25.920], ["M5", 41.472, 25.920], ["M5", 44.064, 25.920], ["M5", 46.656, 25.920], ["M5", 49.248, 25.920], ["M5", 51.840, 25.920], ["M5", 54.432, 25.920], ["M5", 57.024, 25.920], ["M5", 59.616, 25.920], ["M5", 62.208, 25.920], ["M5", 64.800, 25.920], ["M5", 67.392, 25.920], ["M5", 69.984, 25.920], ["M5", 72.576, 25.920], ["M5", 75.168, 25.920], ["M5", 77.760, 25.920], ["M5", 80.352, 25.920], ["M5", 82.944, 25.920], ["M5", 85.536, 25.920], ["M5", 88.128, 25.920], ["M5", 90.720, 25.920], ["M5", 93.312, 25.920], ["M5", 95.904, 25.920], ["M5", 98.496, 25.920],
    ["M5", 2.592, 30.240], ["M5", 5.184, 30.240], ["M5", 7.776, 30.240], ["M5", 10.368, 30.240], ["M5", 12.960, 30.240], ["M5", 15.552, 30.240], ["M5", 18.144, 30.240], ["M5", 20.736, 30.240], ["M5", 23.328, 30.240], ["M5", 25.920, 30.240], ["M5", 28.512, 30.240], ["M5", 31.104, 30.240], ["M5", 33.696, 30.240], ["M5", 36.288, 30.240], ["M5", 38.880, 30.240], ["M5", 41.472, 30.240], ["M5", 44.064, 30.240], ["M5", 46.656, 30.240], ["M5", 49.248, 30.240], ["M5", 51.840, 30.240], ["M5", 54.432, 30.240], ["M5", 57.024, 30.240], ["M5", 59.616, 30.240], ["M5", 62.208, 30.240], ["M5", 64.800, 30.240], ["M5", 67.392, 30.240], ["M5", 69.984, 30.240], ["M5", 72.576, 30.240], ["M5", 75.168, 30.240], ["M5", 77.760, 30.240], ["M5", 80.352, 30.240], ["M5", 82.944, 30.240], ["M5", 85.536, 30.240], ["M5", 88.128, 30.240], ["M5", 90.720, 30.240], ["M5", 93.312, 30.240], ["M5", 95.904, 30.240], ["M5", 98.496, 30.240],
    ["M5", 2.592, 34.560], ["M5", 5.184, 34.560], ["M5", 7.776, 34.560], ["M5", 10.368, 34.560], ["M5", 12.960, 34.560], ["M5", 15.552, 34.560], ["M5", 18.144, 34.560], ["M5", 20.736, 34.560], ["M5", 23.328, 34.560], ["M5", 25.920, 34.560], ["M5", 28.512, 34.560], ["M5", 31.104, 34.560], ["M5", 33.696, 34.560], ["M5", 36.288, 34.560], ["M5", 38.880, 34.560], ["M5", 41.472, 34.560], ["M5", 44.064, 34.560], ["M5", 46.656, 34.560], ["M5", 49.248, 34.560], ["M5", 51.840, 34.560], ["M5", 54.432, 34.560], ["M5", 57.024, 34.560], ["M5", 59.616, 34.560], ["M5", 62.208, 34.560], ["M5", 64.800, 34.560], ["M5", 67.392, 34.560], ["M5", 69.984, 34.560], ["M5", 72.576, 34.560], ["M5", 75.168, 34.560], ["M5", 77.760, 34.560], ["M5", 80.352, 34.560], ["M5", 82.944, 34.560], ["M5", 85.536, 34.560], ["M5", 88.128, 34.560], ["M5", 90.720, 34.560], ["M5", 93.312, 34.560], ["M5", 95.904, 34.560], ["M5", 98.496, 34.560],
    ["M5", 2.592, 38.880], ["M5", 5.184, 38.880], ["M5", 7.776, 38.880], ["M5", 10.368, 38.880], ["M5", 12.960, 38.880], ["M5", 15.552, 38.880], ["M5", 18.144, 38.880], ["M5", 20.736, 38.880], ["M5", 23.328, 38.880], ["M5", 25.920, 38.880], ["M5", 28.512, 38.880], ["M5", 31.104, 38.880], ["M5", 33.696, 38.880], ["M5", 36.288, 38.880], ["M5", 38.880, 38.880], ["M5", 41.472, 38.880], ["M5", 44.064, 38.880], ["M5", 46.656, 38.880], ["M5", 49.248, 38.880], ["M5", 51.840, 38.880], ["M5", 54.432, 38.880], ["M5", 57.024, 38.880], ["M5", 59.616, 38.880], ["M5", 62.208, 38.880], ["M5", 64.800, 38.880], ["M5", 67.392, 38.880], ["M5", 69.984, 38.880], ["M5", 72.576, 38.880], ["M5", 75.168, 38.880], ["M5", 77.760, 38.880], ["M5", 80.352, 38.880], ["M5", 82.944, 38.880], ["M5", 85.536, 38.880], ["M5", 88.128, 38.880], ["M5", 90.720, 38.880], ["M5", 93.312, 38.880], ["M5", 95.904, 38.880], ["M5", 98.496, 38.880],
    ["M5", 2.592, 43.200], ["M5", 5.184, 43.200], ["M5", 7.776, 43.200], ["M5", 10.368, 43.200], ["M5", 12.960, 43.200], ["M5", 15.552, 43.200], ["M5", 18.144, 43.200], ["M5", 20.736, 43.200], ["M5", 23.328, 43.200], ["M5", 25.920, 43.200], ["M5", 28.512, 43.200], ["M5", 31.104, 43.200], ["M5", 33.696, 43.200], ["M5", 36.288, 43.200], ["M5", 38.880, 43.200], ["M5", 41.472, 43.200], ["M5", 44.064, 43.200], ["M5", 46.656, 43.200], ["M5", 49.248, 43.200], ["M5", 51.840, 43.200], ["M5", 54.432, 43.200], ["M5", 57.024, 43.200], ["M5", 59.616, 43.200], ["M5", 62.208, 43.200], ["M5", 64.800, 43.200], ["M5", 67.392, 43.200], ["M5", 69.984, 43.200], ["M5", 72.576, 43.200], ["M5", 75.168, 43.200], ["M5", 77.760, 43.200], ["M5", 80.352, 43.200], ["M5", 82.944, 43.200], ["M5", 85.536, 43.200], ["M5", 88.128, 43.200], ["M5", 90.720, 43.200], ["M5", 93.312, 43.200], ["M5", 95.904, 43.200], ["M5", 98.496, 43.200],
    ["M5", 2.592, 47.520], ["M5", 5.184, 47.520], ["M5", 7.776, 47.520], ["M5", 10.368, 47.520], ["M5", 12.960, 47.520], ["M5", 15.552, 47.520], ["M5", 18.144, 47.520], ["M5", 20.736, 47.520], ["M5", 23.328, 47.520], ["M5", 25.920, 47.520], ["M5", 28.512, 47.520], ["M5", 31.104, 47.520], ["M5", 33.696, 47.520], ["M5", 36.288, 47.520], ["M5", 38.880, 47.520], ["M5", 41.472, 47.520], ["M5", 44.064, 47.520], ["M5", 46.656, 47.520], ["M5", 49.248, 47.520], ["M5", 51.840, 47.520], ["M5", 54.432, 47.520], ["M5", 57.024, 47.520], ["M5", 59.616, 47.520], ["M5", 62.208, 47.520], ["M5", 64.800, 47.520], ["M5", 67.392, 47.520], ["M5", 69.984, 47.520], ["M5", 72.576, 47.520], ["M5", 75.168, 47.520], ["M5", 77.760, 47.520], ["M5", 80.352, 47.520], ["M5", 82.944, 47.520], ["M5", 85.536, 47.520], ["M5", 88.128, 47.520], ["M5", 90.720, 47.520], ["M5", 93.312, 47.520], ["M5", 95.904, 47.520], ["M5", 98.496, 47.520],
    ["M5", 2.592, 51.840], ["M5", 5.184, 51.840], ["M5", 7.776, 51.840], ["M5", 10.368, 51.840], ["M5", 12.960, 51.840], ["M5", 15.552, 51.840], ["M5", 18.144, 51.840], ["M5", 20.736, 51.840], ["M5", 23.328, 51.840], ["M5", 25.920, 51.840], ["M5", 28.512, 51.840], ["M5", 31.104, 51.840], ["M5", 33.696, 51.840], ["M5", 36.288, 51.840], ["M5", 38.880, 51.840], ["M5", 41.472, 51.840], ["M5", 44.064, 51.840], ["M5", 46.656, 51.840], ["M5", 49.248, 51.840], ["M5", 51.840, 51.840], ["M5", 54.432, 51.840], ["M5", 57.024, 51.840], ["M5", 59.616, 51.840], ["M5", 62.208, 51.840], ["M5", 64.800, 51.840], ["M5", 67.392, 51.840], ["M5", 69.984, 51.840], ["M5", 72.576, 51.840], ["M5", 75.168, 51.840], ["M5", 77.760, 51.840], ["M5", 80.352, 51.840], ["M5", 82.944, 51.840], ["M5", 85.536, 51.840], ["M5", 88.128, 51.840], ["M5", 90.720, 51.840], ["M5", 93.312, 51.840], ["M5", 95.904, 51.840], ["M5", 98.496, 51.840],
    ["M5", 2.592, 56.160], ["M5", 5.184, 56.160], ["M5", 7.776, 56.160], ["M5", 10.368, 56.160], ["M5", 12.960, 56.160], ["M5", 15.552, 56.160], ["M5", 18.144, 56.160], ["M5", 20.736, 56.160], ["M5", 23.328, 56.160], ["M5", 25.920, 56.160], ["M5", 28.512, 56.160], ["M5", 31.104, 56.160], ["M5", 33.696, 56.160], ["M5", 36.288, 56.160], ["M5", 38.880, 56.160], ["M5", 41.472, 56.160], ["M5", 44.064, 56.160], ["M5", 46.656, 56.160], ["M5", 49.248, 56.160], ["M5", 51.840, 56.160], ["M5", 54.432, 56.160], ["M5", 57.024, 56.160], ["M5", 59.616, 56.160], ["M5", 62.208, 56.160], ["M5", 64.800, 56.160], ["M5", 67.392, 56.160], ["M5", 69.984, 56.160], ["M5", 72.576, 56.160], ["M5", 75.168, 56.160], ["M5", 77.760, 56.160], ["M5", 80.352, 56.160], ["M5", 82.944, 56.160], ["M5", 85.536, 56.160], ["M5", 88.128, 56.160], ["M5", 90.720, 56.160], ["M5", 93.312, 56.160], ["M5", 95.904, 56.160], ["M5", 98.496, 56.160],
    ["M5", 2.592, 60.480], ["M5", 5.184, 60.480], ["M5", 7.776, 60.480], ["M5", 10.368, 60.480], ["M5", 12.960, 60.480], ["M5", 15.552, 60.480], ["M5", 18.144, 60.480], ["M5", 20.736, 60.480], ["M5", 23.328, 60.480], ["M5", 25.920, 60.480], ["M5", 28.512, 60.480], ["M5", 31.104, 60.480], ["M5", 33.696, 60.480], ["M5", 36.288, 60.480], ["M5", 38.880, 60.480], ["M5", 41.472, 60.480], ["M5", 44.064, 60.480], ["M5", 46.656, 60.480], ["M5", 49.248, 60.480], ["M5", 51.840, 60.480], ["M5", 54.432, 60.480], ["M5", 57.024, 60.480], ["M5", 59.616, 60.480], ["M5", 62.208, 60.480], ["M5", 64.800, 60.480], ["M5", 67.392, 60.480], ["M5", 69.984, 60.480], ["M5", 72.576, 60.480], ["M5", 75.168, 60.480], ["M5", 77.760, 60.480], ["M5", 80.352, 60.480], ["M5", 82.944, 60.480], ["M5", 85.536, 60.480], ["M5", 88.128, 60.480], ["M5", 90.720, 60.480], ["M5", 93.312, 60.480], ["M5", 95.904, 60.480], ["M5", 98.496, 60.480],
    ["M5", 2.592, 64.800], ["M5", 5.184, 64.800], ["M5", 7.776, 64.800], ["M5", 10.368, 64.800], ["M5", 12.960, 64.800], ["M5", 15.552, 64.800], ["M5", 18.144, 64.800], ["M5", 20.736, 64.800], ["M5", 23.328, 64.800], ["M5", 25.920, 64.800], ["M5", 28.512, 64.800], ["M5", 31.104, 64.800], ["M5", 33.696, 64.800], ["M5", 36.288, 64.800], ["M5", 38.880, 64.800], ["M5", 41.472, 64.800], ["M5", 44.064, 64.800], ["M5", 46.656, 64.800], ["M5", 49.248, 64.800], ["M5", 51.840, 64.800], ["M5", 54.432, 64.800], ["M5", 57.024, 64.800], ["M5", 59.616, 64.800], ["M5", 62.208, 64.800], ["M5", 64.800, 64.800], ["M5", 67.392, 64.800], ["M5", 69.984, 64.800], ["M5", 72.576, 64.800], ["M5", 75.168, 64.800], ["M5", 77.760, 64.800], ["M5", 80.352, 64.800], ["M5", 82.944, 64.800], ["M5", 85.536, 64.800], ["M5", 88.128, 64.800], ["M5", 90.720, 64.800], ["M5", 93.312, 64.800], ["M5", 95.904, 64.800], ["M5", 98.496, 64.800],
    ["M5", 2.592, 69.120], ["M5", 5.184, 69.120], ["M5", 7.776, 69.120], ["M5", 10.368, 69.120], ["M5", 12.960, 69.120], ["M5", 15.552, 69.120], ["M5", 18.144, 69.120], ["M5", 20.736, 69.120], ["M5", 23.328, 69.120], ["M5", 25.920, 69.120], ["M5", 28.512, 69.120], ["M5", 31.104, 69.120], ["M5", 33.696, 69.120], ["M5", 36.288, 69.120], ["M5", 38.880, 69.120], ["M5", 41.472, 69.120], ["M5", 44.064, 69.120], ["M5", 46.656, 69.120], ["M5", 49.248, 69.120], ["M5", 51.840, 69.120], ["M5", 54.432, 69.120], ["M5", 57.024, 69.120], ["M5", 59.616, 69.120], ["M5", 62.208, 69.120], ["M5", 64.800, 69.120], ["M5", 67.392, 69.120], ["M5", 69.984, 69.120], ["M5", 72.576, 69.120], ["M5", 75.168, 69.120], ["M5", 77.760, 69.120], ["M5", 80.352, 69.120], ["M5", 82.944, 69.120], ["M5", 85.536, 69.120], ["M5", 88.128, 69.120], ["M5", 90.720, 69.120], ["M5", 93.312, 69.120], ["M5", 95.904, 69.120], ["M5", 98.496, 69.120],
    ["M5", 2.592, 73.440], ["M5", 5.184, 73.440], ["M5", 7.776, 73.440], ["M5", 10.368, 73.440], ["M5", 12.960, 73.440], ["M5", 15.552, 73.440], ["M5", 18.144, 73.440], ["M5", 20.736, 73.440], ["M5", 23.328, 73.440], ["M5", 25.920, 73.440], ["M5", 28.512, 73.440], ["M5", 31.104, 73.440], ["M5", 33.696, 73.440], ["M5", 36.288, 73.440], ["M5", 38.880, 73.440], ["M5", 41.472, 73.440], ["M5", 44.064, 73.440], ["M5", 46.656, 73.440], ["M5", 49.248, 73.440], ["M5", 51.840, 73.440], ["M5", 54.432, 73.440], ["M5", 57.024, 73.440], ["M5", 59.616, 73.440], ["M5", 62.208, 73.440], ["M5", 64.800, 73.440], ["M5", 67.392, 73.440], ["M5", 69.984, 73.440], ["M5", 72.576, 73.440], ["M5", 75.168, 73.440], ["M5", 77.760, 73.440], ["M5", 80.352, 73.440], ["M5", 82.944, 73.440], ["M5", 85.536, 73.440], ["M5", 88.128, 73.440], ["M5", 90.720, 73.440], ["M5", 93.312, 73.440], ["M5", 95.904, 73.440], ["M5", 98.496, 73.440],
    ["M5", 2.592, 77.760], ["M5", 5.184, 77.760], ["M5", 7.776, 77.760], ["M5", 10.368, 77.760], ["M5", 12.960, 77.760], ["M5", 15.552, 77.760], ["M5", 18.144, 77.760], ["M5", 20.736, 77.760], ["M5", 23.328, 77.760], ["M5", 25.920, 77.760], ["M5", 28.512, 77.760], ["M5", 31.104, 77.760], ["M5", 33.696, 77.760], ["M5", 36.288, 77.760], ["M5", 38.880, 77.760], ["M5", 41.472, 77.760], ["M5", 44.064, 77.760], ["M5", 46.656, 77.760], ["M5", 49.248, 77.760], ["M5", 51.840, 77.760], ["M5", 54.432, 77.760], ["M5", 57.024, 77.760], ["M5", 59.616, 77.760], ["M5", 62.208, 77.760], ["M5", 64.800, 77.760], ["M5", 67.392, 77.760], ["M5", 69.984, 77.760], ["M5", 72.576, 77.760], ["M5", 75.168, 77.760], ["M5", 77.760, 77.760], ["M5", 80.352, 77.760], ["M5", 82.944, 77.760], ["M5", 85.536, 77.760], ["M5", 88.128, 77.760], ["M5", 90.720, 77.760], ["M5", 93.312, 77.760], ["M5", 95.904, 77.760], ["M5", 98.496, 77.760],
    ["M5", 2.592, 82.080], ["M5", 5.184, 82.080], ["M5", 7.776, 82.080], ["M5", 10.368, 82.080], ["M5", 12.960, 82.080], ["M5", 15.552, 82.080], ["M5", 18.144, 82.080], ["M5", 20.736, 82.080], ["M5", 23.328, 82.080], ["M5", 25.920, 82.080], ["M5", 28.512, 82.080], ["M5", 31.104, 82.080], ["M5", 33.696, 82.080], ["M5", 36.288, 82.080], ["M5", 38.880, 82.080], ["M5", 41.472, 82.080], ["M5", 44.064, 82.080], ["M5", 46.656, 82.080], ["M5", 49.248, 82.080], ["M5", 51.840, 82.080], ["M5", 54.432, 82.080], ["M5", 57.024, 82.080], ["M5", 59.616, 82.080], ["M5", 62.208, 82.080], ["M5", 64.800, 82.080], ["M5", 67.392, 82.080], ["M5", 69.984, 82.080], ["M5", 72.576, 82.080], ["M5", 75.168, 82.080], ["M5", 77.760, 82.080], ["M5", 80.352, 82.080], ["M5", 82.944, 82.080], ["M5", 85.536, 82.080], ["M5", 88.128, 82.080], ["M5", 90.720, 82.080], ["M5", 93.312, 82.080], ["M5", 95.904, 82.080], ["M5", 98.496, 82.080],
    ["M5", 2.592, 86.400], ["M5", 5.184, 86.400], ["M5", 7.776, 86.400], ["M5", 10.368, 86.400], ["M5", 12.960, 86.400], ["M5", 15.552, 86.400], ["M5", 18.144, 86.400], ["M5", 20.736, 86.400], ["M5", 23.328, 86.400], ["M5", 25.920, 86.400], ["M5", 28.512, 86.400], ["M5", 31.104, 86.400], ["M5", 33.696, 86.400], ["M5", 36.288, 86.400], ["M5", 38.880, 86.400], ["M5", 41.472, 86.400], ["M5", 44.064, 86.400], ["M5", 46.656, 86.400], ["M5", 49.248, 86.400], ["M5", 51.840, 86.400], ["M5", 54.432, 86.400], ["M5", 57.024, 86.400], ["M5", 59.616, 86.400], ["M5", 62.208, 86.400], ["M5", 64.800, 86.400], ["M5", 67.392, 86.400], ["M5", 69.984, 86.400], ["M5", 72.576, 86.400], ["M5", 75.168, 86.400], ["M5", 77.760, 86.400], ["M5", 80.352, 86.400], ["M5", 82.944, 86.400], ["M5", 85.536, 86.400], ["M5", 88.128, 86.400], ["M5", 90.720, 86.400], ["M5", 93.312, 86.400], ["M5", 95.904, 86.400], ["M5", 98.496, 86.400],
    ["M5", 2.592, 90.720], ["M5", 5.184, 90.720], ["M5", 7.776, 90.720], ["M5", 10.368, 90.720], ["M5", 12.960, 90.720], ["M5", 15.552, 90.720], ["M5", 18.144, 90.720], ["M5", 20.736, 90.720], ["M5", 23.328, 90.720], ["M5", 25.920, 90.720], ["M5", 28.512, 90.720], ["M5", 31.104, 90.720], ["M5", 33.696, 90.720], ["M5", 36.288, 90.720], ["M5", 38.880, 90.720], ["M5", 41.472, 90.720], ["M5", 44.064, 90.720], ["M5", 46.656, 90.720], ["M5", 49.248, 90.720], ["M5", 51.840, 90.720], ["M5", 54.432, 90.720], ["M5", 57.024, 90.720], ["M5", 59.616, 90.720], ["M5", 62.208, 90.720], ["M5", 64.800, 90.720], ["M5", 67.392, 90.720], ["M5", 69.984, 90.720], ["M5", 72.576, 90.720], ["M5", 75.168, 90.720], ["M5", 77.760, 90.720], ["M5", 80.352, 90.720], ["M5", 82.944, 90.720], ["M5", 85.536, 90.720], ["M5", 88.128, 90.720], ["M5", 90.720, 90.720], ["M5", 93.312, 90.720], ["M5", 95.904, 90.720], ["M5", 98.496, 90.720],
    ["M5", 2.592, 95.040], ["M5", 5.184, 95.040], ["M5", 7.776, 95.040], ["M5", 10.368, 95.040], ["M5", 12.960, 95.040], ["M5", 15.552, 95.040], ["M5", 18.144, 95.040], ["M5", 20.736, 95.040], ["M5", 23.328, 95.040], ["M5", 25.920, 95.040], ["M5", 28.512, 95.040], ["M5", 31.104, 95.040], ["M5", 33.696, 95.040], ["M5", 36.288, 95.040], ["M5", 38.880, 95.040], ["M5", 41.472, 95.040], ["M5", 44.064, 95.040], ["M5", 46.656, 95.040], ["M5", 49.248, 95.040], ["M5", 51.840, 95.040], ["M5", 54.432, 95.040], ["M5", 57.024, 95.040], ["M5", 59.616, 95.040], ["M5", 62.208, 95.040], ["M5", 64.800, 95.040], ["M5", 67.392, 95.040], ["M5", 69.984, 95.040], ["M5", 72.576, 95.040], ["M5", 75.168, 95.040], ["M5", 77.760, 95.040], ["M5", 80.352, 95.040], ["M5", 82.944, 95.040], ["M5", 85.536, 95.040], ["M5", 88.128, 95.040], ["M5", 90.720, 95.040], ["M5", 93.312, 95.040], ["M5", 95.904, 95.040], ["M5", 98.496, 95.040],
]

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------
# Neighbor decisions a cycle late (R1)
[[fault]]
build = "make stream-src"
patch = "tests/faults/late_neighbor.patch"
fails = "bench:run/test=iti_span"

# LMS moves the held tap 4 (S5)
[[fault]]
build = "make stream-src"
patch = "tests/faults/held_tap_moves.patch"
fails = "bench:run/test=freq"

# Partial last word of a stream not written (S1)
[[fault]]
build = "make stream-src"
patch = "tests/faults/tail_dropped.patch"
fails = "bench:run/test=end_of_stream"

# Status acknowledge cleared by the core reset (S4)
[[fault]]
build = "make stream-src"
patch = "tests/faults/status_ack_reset.patch"
fails = "bench:run/test=reset_core,seed=1"

# Ready on a last transfer before every register has loaded (R6)
[[fault]]
build = "make stream-src"
patch = "tests/faults/ready_partial.patch"
fails = "bench:run/test=reset_core,seed=1"
