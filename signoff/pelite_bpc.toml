include = "signoff/pelite_bpc.limits.toml"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/results/sky130hd/pelite_bpc/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/pelite_bpc/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/pelite_bpc/$variant/6_final.gds"

# The layout was made with the flow's copy of the SRAM LEF, which adds gate
# areas to the input pins for antenna repair.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The SRAM view asks for 40 ps edges on its address and mask pins, which no
# cell meets behind a routed wire. The flow reads a copy of the view without
# that limit, and the SDC's design-wide 0.75 ns holds these pins instead.
[[timing.macro_pin]]
name = ["u_bank_array.bank*.u_sram/addr0*", "u_bank_array.bank*.u_sram/wmask0*"]
reason = "the SRAM view's 40 ps transition limit on addr0 and wmask0 is met by no cell behind a routed wire; the pins are held to the SDC's 0.75 ns"

# The chains are stitched after global placement. The RTL declares the scan
# ports and ties scan_out low, so only functional mode is compared.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and the chains are stitched after global placement, with scan_en low in functional mode"

# Drivers and loads of the ports, from the specification's Ports section
[[timing.port]]
name = "clk_smp"
driver = "sky130_fd_sc_hd__clkbuf_8"
load_ff = 20

[[timing.port]]
name = "clk_lnk"
driver = "sky130_fd_sc_hd__clkbuf_8"
load_ff = 20

[[timing.port]]
name = "scan_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"
load_ff = 20

# Scan ports take 10 ns of the 40 ns scan_clk period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Crossings between clk_smp and clk_lnk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.lnk_ack", "u_output_fifo.lnk_request", "u_output_fifo.read_gray", "u_output_fifo.read_pointer[4]", "u_output_fifo.smp_ack", "u_output_fifo.smp_request", "u_output_fifo.write_gray", "u_output_fifo.write_pointer[4]"]
reason = "the output FIFO's Gray pointers and the flush request and acknowledge, each into a two-flop synchronizer; synthesis merges the top bit of each Gray pointer with the binary pointer's, so that bit goes by the binary name"

[[crossing]]
scheme = "qualified"
from = ["u_output_fifo.g_entry[*].contents"]
reason = "a FIFO entry is read on the link side only once the synchronized write pointer shows it, and is not written again until the synchronized read pointer has passed it"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_smp_n"]
to = ["u_reset_sync_smp.sync_stage1"]
reason = "rst_smp_n reaches only the first stage of the two-flop reset synchronizer of clk_smp, whose second stage asserts and releases the smp side's reset at clk_smp edges"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_smp_n"]
to = ["u_ingest.ready"]
reason = "the s_axis_tready register is cleared at once by rst_smp_n, through the AND of rst_smp_n with the second stage of the clk_smp reset synchronizer, and released only when that stage releases, at a clk_smp edge; the crossing check does not judge this structure"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_lnk_n"]
to = ["u_reset_sync_lnk.sync_stage1", "u_reset_sync_lnk.sync_stage2"]
reason = "rst_lnk_n is asserted asynchronously and released through the two-flop reset synchronizer of clk_lnk"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a negative-level lockup latch sits where a scan chain passes from the clk_smp tree to the clk_lnk tree"
