# Chip sign-off configuration for idle power
# Everything but [power] equals the chip's configuration, which the idle
# power script confirms before it compares the two runs.
include = "signoff/bwp_chip.limits.toml"
design = "design.json"
# The mutant analysis's proofs on this design need longer than the default time-outs
patience = 10

[files]
synth = "build/synth/bwp_chip.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Kit views with the pad ring's cells, which the layout's DEF names
[platform]
lef = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
    "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
    "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl",
]

# Kit cell timing and pad cells at each corner
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit memories, with the kit's timing views at each corner
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# Board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "u_pad_out_valid/pad", "u_pad_out_data_*/pad", "u_pad_alarm/pad", "u_pad_scan_out_*/pad"]
reason = "the 5 pF board load lies above the pad's Liberty limit of 2.1 pF and within its delay tables"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan test bypasses the reset synchronizers, and the tester holds rst_n high while the chains shift"

# Pixel FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.wr_gray"]
reason = "Gray-coded write pointer, into the read side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.rd_gray"]
reason = "Gray-coded read pointer, into the write side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.rd_alive"]
reason = "level that reports the read side out of reset to the write side"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.memory"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# Status and handshake flags
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fe_decode.core_ready"]
reason = "core ready after the memory clear, a level into the pixel domain's synchronizer; the register is clear_done in the RTL and takes the name of the port core_ready that it drives"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.overflow"]
reason = "sticky FIFO overflow flag, a level into the core domain's synchronizer"

# Scan, stitched after placement
[[inserted]]
hold = { test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains and their lockup latches are stitched after placement, and the scan outputs then leave their tie"

[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock branch to another"

# Merges across the whole label range, on the locked chip bench
[[extra_bench]]
top = "bwp_chip_tb"
files = ["tb/bwp_chip_tb.sv"]
plusargs = ["+test=labels +idle_cycles=0 +cases=tests/extra_cases +case=highlabels"]

# Zone packets of blocks that start while the packet ahead is on its way
[[extra_bench]]
top = "bwp_chip_tb"
files = ["tb/bwp_chip_tb.sv"]
plusargs = ["+test=config +cases=tests/extra_cases +case=shortblocks"]

# Line ends 64 to 110 core cycles apart after lines with all the runs that the labeler tracks
[[extra_bench]]
top = "bwp_chip_tb"
files = ["tb/bwp_chip_tb.sv"]
plusargs = ["+test=labels +idle_cycles=0 +cases=tests/extra_cases +case=linespacing"]

# Lines stopped with both clocks running, after the units have drained
[power]
workload = "test=labels"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
