#!/usr/bin/env bash
set -euo pipefail

output=${1:?usage: scripts/scan_shift_models.sh OUTPUT.v}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$(dirname "$output")"

# LOGIC AND FLOPS FROM LIBERTY
# The kit's Verilog models use UDP tables, which Verilator can't read, and
# cover only RVT, so Yosys writes models from each Vt's Liberty instead.
read_commands=
for vt in RVT LVT SLVT; do
    for lib in "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_2*.lib.gz "$lib_dir"/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib; do
        [[ -f $lib ]] || { echo "scan models: missing $lib" >&2; exit 1; }
        read_commands+="read_liberty -ignore_miss_func $lib; "
    done
done
yosys -q -p "${read_commands}write_verilog -noattr $output.tmp"

# CLOCK GATES AND PHYSICAL CELLS
# read_liberty leaves out the clock-gating cells, whose latch is a statetable.
{
    for vt in R L SL; do
        for size in 1 2 2p67DC 3 4DC 4 5 5p33DC 6p67DC 8DC; do
            cat <<EOF
module ICGx${size}_ASAP7_75t_$vt (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
        done
        for cell in TAPCELL TAPCELL_WITH_FILLER FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
            echo "module ${cell}_ASAP7_75t_$vt; endmodule"
        done
    done
} >> "$output.tmp"
mv "$output.tmp" "$output"
