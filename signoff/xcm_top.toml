include = "signoff/xcm_top.limits.toml"
design = "design.json"
# every tool's time-out times three, as the sign-off command allows for a large design
# (four partitions' RTL in every simulation); the mutants' equivalence proofs keep their own CPU limit of 20 s
patience = 3

# results of the flow; -D build=FOLDER judges another build
[vars]
build = "build"
# the run whose activity gives power and drop; the heavier of test=workload and test=bist counts
power_run = "test=workload"

[files]
synth = "$build/xcm_top/synth.v"
def = "$build/xcm_top/final.def"
gds = "$build/xcm_top/final.gds"

[timing]
max_delay_ns = 8.0

# trst_n is released against tck, at half its period like tms
# The supply enters at five TopMetal2 taps a rail on each of the north and south
# die edges. The taps stand in pairs about the centres (i + 0.5) / 5 of the
# 3441.12 um die width, each centre taken to the nearest point of the 5 nm
# manufacturing grid, VDD 20 um west and VSS 20 um east of it. Each tap pin is
# 10 um wide and reaches 16 um in from the edge, on a tab that runs from the
# rail's bar (VSS 6 um, VDD 22 um inside the edge) out to the edge, VDD's through
# a gap in the VSS bar. A source sits at the centre of each pin.
[power]
workload = "$power_run"
sources.VDD = [["TopMetal2", 324.11, 8.0], ["TopMetal2", 1012.335, 8.0], ["TopMetal2", 1700.56, 8.0], ["TopMetal2", 2388.785, 8.0], ["TopMetal2", 3077.01, 8.0], ["TopMetal2", 324.11, 2744.68], ["TopMetal2", 1012.335, 2744.68], ["TopMetal2", 1700.56, 2744.68], ["TopMetal2", 2388.785, 2744.68], ["TopMetal2", 3077.01, 2744.68]]
sources.VSS = [["TopMetal2", 364.11, 8.0], ["TopMetal2", 1052.335, 8.0], ["TopMetal2", 1740.56, 8.0], ["TopMetal2", 2428.785, 8.0], ["TopMetal2", 3117.01, 8.0], ["TopMetal2", 364.11, 2744.68], ["TopMetal2", 1052.335, 2744.68], ["TopMetal2", 1740.56, 2744.68], ["TopMetal2", 2428.785, 2744.68], ["TopMetal2", 3117.01, 2744.68]]

[[timing.port]]
name = ["trst_n"]
modes = ["func", "capture", "bist"]
input_pct = [0.0, 50.0]

[[mode]]
name = "func"
sdc = ["constraints/xcm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcm_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/xcm_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/xcm_top/bist.sdc"]

# memories inside the partitions
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "xcm_part"
lef = "$build/xcm_part/views/xcm_part.lef"
gds = "$build/xcm_part/final.gds"
lib = { slow = "$build/xcm_part/views/xcm_part_slow.lib", typical = "$build/xcm_part/views/xcm_part_typ.lib", fast = "$build/xcm_part/views/xcm_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "xcm_part/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched through the partitions during placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain changes clock, enters a partition segment or leaves one"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_ring.request"]
reason = "ring request level into the register file, four-phase"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.ack", "u_reg_file.alive"]
reason = "register file acknowledge level and the core's reset state into the ring node"

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.request"]
reason = "tap request to start a bist run; the sequencer acts only on a rise after a low"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_seq.run_flag", "u_bist_seq.done_flag"]
reason = "bist running and done levels into the tap"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.header*", "u_reg_ring.word*"]
reason = "address, write bit and data stay still while the ring request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.rdata*", "u_reg_file.no_reg"]
reason = "read data and status change only at an access and are left by the core reset, so they stay still while the ring node can see the acknowledge high"

[[crossing]]
scheme = "qualified"
from = ["u_bist_seq.length_result*", "u_bist_seq.fail_result*"]
reason = "results and cycle count change only as done rises at the end of a run and are left by the core reset, and the tap reads them only while it sees done and no run"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asserted at once, released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the release synchronizers, and the tester drives the reset pins directly"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
reason = "scan path through a lockup latch into the next clock's scan input: it carries data only in shift mode, where the tester pulses all three clocks from one 40 ns source and the latch holds the data for half a cycle"

[[crossing]]
scheme = "static"
from = ["u_part*.rsp_data"]
reason = "the reserved bits and the partition field of a partition's response word are tied low inside it, so they have no clock; the top fills in the partition number"
