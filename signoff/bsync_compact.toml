include = "signoff/bsync_compact.limits.toml"
design = "design.json"

# the build folder, another for a seed's run: signoff run ... -D build=compact-s2
[vars]
build = "compact"

[files]
synth = "build/bsync/synth/bsync.v"
def = "build/$build/final/bsync.def"
gds = "build/$build/final/bsync.gds"

[[mode]]
name = "func"
sdc = ["constraints/bsync_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsync_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after the floorplan"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "AHB-Lite burst and protection attributes are accepted and not used, since every transfer is a single word, and HTRANS bit 0 only tells SEQ from NONSEQ and BUSY from IDLE, which are served alike"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[extra_bench]]
top = "bsync_tb_core_clock"
files = ["tb/bsync_tb_pkg.sv", "tb/bsync_tb_core_clock.sv"]
timescale = "1ns/1fs"
plusargs = ["+test=stop +seed=1", "+test=stop +seed=2", "+test=stop +seed=3", "+test=power_up +seed=1"]

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.read_pointer_gray", "u_cmd_fifo.write_pointer_gray", "u_rsp_fifo.read_pointer_gray", "u_rsp_fifo.write_pointer_gray"]
reason = "Gray-coded FIFO pointers, each through a two-flop synchronizer and two more registers"

[[crossing]]
scheme = "reset"
from = ["u_ahb.bus_reset", "u_core_rst_sync.u_sync.stage2"]
reason = "each domain's reset enters the other through a two-flop synchronizer and clears that side of the FIFOs synchronously"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.storage"]
to = ["u_regs.command_address", "u_regs.command_data", "u_regs.command_write", "u_regs.entry_select"]
reason = "command words are read, and their entry decoded, only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_rsp_fifo.storage"]
to = ["u_ahb.hrdata", "u_ahb.hreadyout", "u_ahb.hresp"]
reason = "response words are read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and enters clk_core through its two-flop synchronizer"

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the kit's SRAM views limit address and mask slew to 0.04 ns, which no cell meets; the run-time views hold every SRAM input to 0.20 ns, which the flow repairs and the project's SRAM slew report judges"

# east_clk carries scan_clk in shift, and the east outputs are timed against it at the pin
[[timing.clock]]
name = ["east_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.50]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
# feed points at both ends of every met5 strap, written by scripts/power_sources.py
sources.vccd1 = [["met5", 1.00, 24.67], ["met5", 1.00, 79.04], ["met5", 1.00, 139.04], ["met5", 1.00, 199.04], ["met5", 1.00, 259.04], ["met5", 1.00, 319.04], ["met5", 1.00, 379.04], ["met5", 1.00, 439.04], ["met5", 1.00, 499.04], ["met5", 1.00, 559.04], ["met5", 1.00, 619.04], ["met5", 1.00, 679.04], ["met5", 1.00, 696.51], ["met5", 1.00, 739.04], ["met5", 1.00, 799.04], ["met5", 1.00, 859.04], ["met5", 1.00, 919.04], ["met5", 1.00, 979.04], ["met5", 1.00, 989.89], ["met5", 1.00, 1039.04], ["met5", 1.00, 1099.04], ["met5", 1.00, 1159.04], ["met5", 1.00, 1219.04], ["met5", 1.00, 1279.04], ["met5", 1.00, 1339.04], ["met5", 1.00, 1399.04], ["met5", 1.00, 1459.04], ["met5", 1.00, 1519.04], ["met5", 1.00, 1579.04], ["met5", 1.00, 1639.04], ["met5", 1.00, 1661.73], ["met5", 2696.90, 24.67], ["met5", 2696.90, 79.04], ["met5", 2696.90, 139.04], ["met5", 2696.90, 199.04], ["met5", 2696.90, 259.04], ["met5", 2696.90, 319.04], ["met5", 2696.90, 379.04], ["met5", 2696.90, 439.04], ["met5", 2696.90, 499.04], ["met5", 2696.90, 559.04], ["met5", 2696.90, 619.04], ["met5", 2696.90, 679.04], ["met5", 2696.90, 696.51], ["met5", 2696.90, 739.04], ["met5", 2696.90, 799.04], ["met5", 2696.90, 859.04], ["met5", 2696.90, 919.04], ["met5", 2696.90, 979.04], ["met5", 2696.90, 989.89], ["met5", 2696.90, 1039.04], ["met5", 2696.90, 1099.04], ["met5", 2696.90, 1159.04], ["met5", 2696.90, 1219.04], ["met5", 2696.90, 1279.04], ["met5", 2696.90, 1339.04], ["met5", 2696.90, 1399.04], ["met5", 2696.90, 1459.04], ["met5", 2696.90, 1519.04], ["met5", 2696.90, 1579.04], ["met5", 2696.90, 1639.04], ["met5", 2696.90, 1661.73]]
sources.vssd1 = [["met5", 1.00, 21.27], ["met5", 1.00, 49.04], ["met5", 1.00, 109.04], ["met5", 1.00, 169.04], ["met5", 1.00, 229.04], ["met5", 1.00, 289.04], ["met5", 1.00, 349.04], ["met5", 1.00, 409.04], ["met5", 1.00, 469.04], ["met5", 1.00, 529.04], ["met5", 1.00, 589.04], ["met5", 1.00, 649.04], ["met5", 1.00, 699.91], ["met5", 1.00, 709.04], ["met5", 1.00, 769.04], ["met5", 1.00, 829.04], ["met5", 1.00, 889.04], ["met5", 1.00, 949.04], ["met5", 1.00, 986.49], ["met5", 1.00, 1009.04], ["met5", 1.00, 1069.04], ["met5", 1.00, 1129.04], ["met5", 1.00, 1189.04], ["met5", 1.00, 1249.04], ["met5", 1.00, 1309.04], ["met5", 1.00, 1369.04], ["met5", 1.00, 1429.04], ["met5", 1.00, 1489.04], ["met5", 1.00, 1549.04], ["met5", 1.00, 1609.04], ["met5", 1.00, 1665.13], ["met5", 2696.90, 21.27], ["met5", 2696.90, 49.04], ["met5", 2696.90, 109.04], ["met5", 2696.90, 169.04], ["met5", 2696.90, 229.04], ["met5", 2696.90, 289.04], ["met5", 2696.90, 349.04], ["met5", 2696.90, 409.04], ["met5", 2696.90, 469.04], ["met5", 2696.90, 529.04], ["met5", 2696.90, 589.04], ["met5", 2696.90, 649.04], ["met5", 2696.90, 699.91], ["met5", 2696.90, 709.04], ["met5", 2696.90, 769.04], ["met5", 2696.90, 829.04], ["met5", 2696.90, 889.04], ["met5", 2696.90, 949.04], ["met5", 2696.90, 986.49], ["met5", 2696.90, 1009.04], ["met5", 2696.90, 1069.04], ["met5", 2696.90, 1129.04], ["met5", 2696.90, 1189.04], ["met5", 2696.90, 1249.04], ["met5", 2696.90, 1309.04], ["met5", 2696.90, 1369.04], ["met5", 2696.90, 1429.04], ["met5", 2696.90, 1489.04], ["met5", 2696.90, 1549.04], ["met5", 2696.90, 1609.04], ["met5", 2696.90, 1665.13]]

# the derivative's own goals beside the locked limits: the slot of the second chip, and the
# block's release 1.6 goals
# speed grade: clk_core at 10.0 ns (100 MHz), clk_half and east_clk at 20.0 ns; the locked periods
# are the longest allowed, and this grade runs the bench and the workload at design.json's period
[[goal]]
figure = "period_ns"
max = 10.0

# workload power at 104.0 mW: release 1.4's sign-off breakdown scaled to 10.0 ns gives about
# 97.6 mW, and the registers and sizing that the retiming adds are allowed about 6 mW on top
# (specification, section Power)
[[goal]]
figure = "power_mw"
max = 104.0

# standard-cell area: release 1.4's 572,112 um2 and about 5% for the retimed pipeline
[[goal]]
figure = "cell_area_um2"
max = 600000

# the slot: a die of at most 2,700.0 x 1,687.5 um and 4,556,250 um2, 1.6:1 within 1%, long axis
# west to east (specification, section Compact outline derivative)
[[goal]]
figure = "die_area_um2"
max = 4556250

[[goal]]
figure = "die_width_um"
max = 2700.0

[[goal]]
figure = "die_height_um"
max = 1687.5

[[goal]]
figure = "aspect"
value = "die_width_um / die_height_um"
min = 1.584
max = 1.616
