#!/usr/bin/env bash
# Writes a level's RTL as plain Verilog, elaborated and flattened by Yosys, because Icarus
# does not follow always_comb blocks that read unpacked arrays. SIM_RTL_DIR replaces rtl/.
set -euo pipefail
level=$1
out=$2
rtl_dir=${SIM_RTL_DIR:-rtl}
lib=${FLOW_HOME:?}/platforms/asap7/lib/NLDM
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "designs/$level.json")
files=${files//rtl\//$rtl_dir/}
macros=""
if [ "$level" = fdt_top ]; then
    macros="tb/macros/fakeram7_256x256.sv tb/macros/fakeregfile_128x64.sv"
fi
mkdir -p "$(dirname "$out")"
yosys -q -l "$out.log" -p "
    read_liberty -lib $lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
    read_liberty -lib $lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
    read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    read_slang $macros $files --top $level
    proc
    bwmuxmap
    opt_clean
    write_verilog -noattr $out"
