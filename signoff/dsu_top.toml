include = ["signoff/dsu_top.limits.toml", "signoff/dsu_top.bumps.toml"]
design = "designs/dsu_top.json"

# A run on an earlier stage's database takes -D stage=3_place, for instance.
[vars]
results = "build/flow/dsu_top/results"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

# MACROS
[[macro]]
name = "dsu_partition"
lef = "build/flow/dsu_partition/results/dsu_partition.lef"
gds = "build/flow/dsu_partition/results/6_final.gds"
lib = { slow = "build/flow/dsu_partition/results/dsu_partition_slow.lib", typical = "build/flow/dsu_partition/results/dsu_partition_typ.lib", fast = "build/flow/dsu_partition/results/dsu_partition_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dsu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsu_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dsu_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dsu_top/mbist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_scan.gen_top_lockup*/D" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "top flops are swapped for scan flops and stitched into eight chains after placement; each top chain's lockup latch then takes its chain's last flop instead of the empty chain of the RTL, and feeds only scan paths (a partition's first SI, scan_out), so its input is held in both netlists"

# CROSSINGS
# Clock domains are clk, hclk and tck, with a reset pin each (specification,
# Clocking and Resets).
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.first"]
reason = "core reset pin, released through the two-flop synchronizer at the spine centre"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.u_reset_sync.first"]
reason = "AHB reset pin, released through its own two-flop synchronizer on hclk"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "TAP test reset acts on the TAP flops' asynchronous resets without tck, as the specification's reset table states; the tester releases it with tck stopped and tap_tms high, so the TAP leaves Test-Logic-Reset only on later tck edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_control.acknowledge", "u_tap.bist_request", "u_mbist.acknowledge"]
reason = "four-phase request and acknowledge of the AHB and TAP handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.core_idle", "u_control.flush_active", "u_control.in_reset"]
reason = "core status bits for the STATUS register, each a register synchronized into hclk on its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.pass", "u_mbist.refused", "u_mbist.status_busy", "u_mbist.fail_map"]
reason = "BIST status for MBIST_STATUS, each bit a register synchronized into tck on its own; status_busy, pass and fail_map take their final values one clk cycle before done rises and hold while done is high, and every wire is bound to one core period, so a tck edge that samples done high samples the others already final and the capture that first shows done is whole"

[[crossing]]
scheme = "other"
from = ["u_ahb.request_state"]
to = ["u_scan.gen_top_lockup*"]
reason = "scan chain from the last hclk flop of a top chain into its lockup latch on clk: the latch passes the bit only while the chains shift, when the tester runs clk and hclk from one source; outside shift it feeds only the next chain flop's SI, which scan_en low leaves unused"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_state", "u_ahb.request_data", "u_ahb.request_offset", "u_ahb.request_write"]
reason = "AHB staging registers, held from the request edge until the acknowledge returns; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.response_data", "u_control.response_error"]
reason = "core response, held from the acknowledge edge until the next request; the AHB side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_tap.scan_config"]
reason = "scan configuration, written through the TAP with clk stopped before the chains shift and held while clk runs"

# RESERVED BITS
[[allow]]
what = "constant_output"
names = ["res0_data[55]", "res0_data[56]", "res0_data[57]", "res0_data[58]", "res0_data[59]", "res0_data[60]", "res0_data[61]", "res0_data[62]", "res0_data[63]", "res1_data[55]", "res1_data[56]", "res1_data[57]", "res1_data[58]", "res1_data[59]", "res1_data[60]", "res1_data[61]", "res1_data[62]", "res1_data[63]"]
reason = "reserved bits 63:55 of the result word, zero by the interface's result format"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["u_scan.gen_partition_lockup*", "u_scan.gen_top_lockup*", "scan_lockup_*"]
reason = "scan lockup latches (DLLx1), one where a chain passes into or out of a partition and where a top chain changes clock domain; transparent on the low phase, so the next segment takes the bit half a cycle later"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "smp0_data[442]", "smp0_data[443]", "smp0_data[444]", "smp0_data[445]", "smp0_data[446]", "smp0_data[447]", "smp1_data[442]", "smp1_data[443]", "smp1_data[444]", "smp1_data[445]", "smp1_data[446]", "smp1_data[447]"]
reason = "by the interface: NONSEQ and SEQ both start a transfer and IDLE and BUSY neither, so htrans[1] alone decides; the widest register field ends at bit 26, so hwdata[31:27] is never stored; sample bits 447:442 are reserved and ignored on input"

# SCAN PORT BUDGETS
# The tester drives scan_en and scan_in half a core period ahead of the edge
# and strobes scan_out a quarter period after it, in every mode.
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 25.0]

# COVERAGE
[[coverage.exclude]]
module = "dsu_part_engine"
text = ["default: begin"]
reason = "the sequencer's state register leaves reset at INIT and every arm loads one of the thirteen named states, so codes 13 to 15 never occur; the default arm only returns such a code to IDLE"
