# Verilator build of a bench with the kit's AO, INVBUF and SEQ models, which the clock gate and
# clock mux wrappers instantiate. Sourced by the unit tests and the FIFO slot fault test.
kit_models=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell

# Usage: verilator_build OUT TOP JOBS [OPTION...] FILE...
# The binary is OUT/obj/TOP and the log OUT/build.log.
verilator_build() {
    local out=$1 top=$2 jobs=$3
    shift 3
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
        -j "$jobs" --Mdir "$out/obj" --top-module "$top" -o "$top" -Itb \
        "$kit_models/asap7sc7p5t_AO_RVT_TT_201020.v" "$kit_models/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
        "$kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$@" > "$out/build.log" 2>&1
}
