include = "signoff/dsu_top.limits.toml"
design = "designs/dsu_top.json"

[files]
synth = "build/flow/dsu_top/results/1_2_yosys.v"
odb = "build/flow/dsu_top/results/6_final.odb"
gds = "build/flow/dsu_top/results/6_final.gds"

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "top flops are swapped for scan flops and stitched into eight chains after placement"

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
