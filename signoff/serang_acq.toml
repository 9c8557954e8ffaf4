include = "signoff/serang_acq.limits.toml"
design = "design.json"

# axi_clk is a synchronous divide-by-two of core_clk made outside the block
related_clocks = [["core_clk", "axi_clk"]]

# About 79,000 placed instances and eight macros, so every tool gets four
# times its usual time.
patience = 4

[files]
synth = "build/serang_acq/1_synth.v"
odb   = "build/serang_acq/9_final.odb"
gds   = "build/serang_acq/9_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

# ----------------------------------------------------------------------------
# Port drivers, loads and the scan-mode budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"
load_ff = 25

[[timing.port]]
name = "axi_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"
load_ff = 25

[[timing.port]]
name = "sample_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"
load_ff = 25

# Outputs toward the decoder in the notch see 10 fF, all others 25 fF.
[[timing.port]]
name = "handoff_*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "soft_*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "fn_*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# The tester's budget in scan shift and capture: 40% of the 50 ns scan_clk
# period.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 25

# The chains are idle in func; the scan ports take the decoder ports'
# budget on core_clk there, the tightest of the block.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 25

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 25

# ----------------------------------------------------------------------------
# Timing cases
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name = ["u_capture.u_cap*.u_macro/addr0*", "u_capture.u_cap*.u_macro/wmask0*", "u_capture.u_cap*.u_macro/addr1*",
        "u_trellis.u_surv.u_macro/addr0*", "u_trellis.u_surv.u_macro/wmask0*", "u_trellis.u_surv.u_macro/addr1*",
        "u_seq.u_nbr.u_macro/addr0*", "u_seq.u_nbr.u_macro/wmask0*", "u_seq.u_nbr.u_macro/addr1*",
        "u_soft_mem.u_macro/addr0*", "u_soft_mem.u_macro/addr1*"]
reason = "the kit's SRAM Liberty limits address and mask transitions to 0.04 ns, which no cell of the kit meets; the SDC's 0.9 ns data limit holds there instead"

# ----------------------------------------------------------------------------
# Structure, crossings and scan
# ----------------------------------------------------------------------------

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch (dlxtn) sits where a scan chain passes from one clock domain to the next, so that the next domain takes the bit half a shift period later"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and table word sits at a word-aligned address, so the two low address bits are not decoded"

# FIFO pointers and words, sample_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_fifo.rd_bin[3]_reg", "u_capture.u_fifo.rd_gray[*]_reg", "u_capture.u_fifo.u_wr_ptr_sync.d[*]_reg", "u_capture.u_fifo.wr_bin[3]_reg"]
reason = "Gray pointers of the capture FIFO into sync_2ff. Synthesis keeps the top Gray bit as the binary pointer's top bit, and names the write pointer after the synchronizer input."

[[crossing]]
scheme = "qualified"
from = ["u_capture.u_fifo.g_entry[*].entry_lo[*]_reg", "u_capture.u_fifo.g_entry[*].entry_hi[*]_reg"]
to = ["u_capture.wr_data_lo[*]_reg", "u_capture.wr_data_hi[*]_reg"]
reason = "a FIFO word is read only once the synchronized write pointer shows it, and it is then held for two read-side cycles"

# In shift and capture the tester drives the resets, which pass their
# synchronizers on test_mode.
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn", "sample_rst_n"]
modes = ["shift", "capture"]
reason = "the reset synchronizers are bypassed by test_mode, and the tester drives the resets as data on scan_clk"

# The VALID and READY flip-flops of the ports clear straight from their
# reset port, so that no transfer is accepted while the logic behind is in
# reset. The func constraints bound the reset nets from the ports and time no
# recovery or removal of these flip-flops against their clocks.
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
to = ["u_axi.s_axi_*ready_reg", "u_axi.s_axi_*valid_reg", "u_fn.fn_ready_reg", "u_handoff.handoff_valid_reg", "u_handoff.handoff_last_reg", "u_soft_port.soft_valid_reg"]
modes = ["func"]
reason = "asserted at any time and released with no synchronizer at these flip-flops. Each of them loads its reset value until the synchronized reset of its domain releases two edges later, so a release inside their recovery or removal window cannot change the output, which the bench's resets and reset_sweep runs check at the ports."

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn", "sample_rst_n"]
modes = ["func"]
reason = "each reset port is synchronized by reset_sync in every domain that it clears"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains, their lockup latches and port buffers are stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The block's supply pins are its met5 straps, where the chip grid joins it,
# so the drop is fed over those pins.
[power]
workload = "test=workload"
mode = "func"

# The last flip-flop of chain 7 is a sample_clk FIFO word bit, and its output
# is scan_out[7], which the func SDC times on core_clk. The chains are
# stitched by location, so which word bit ends the chain follows the
# placement (g_entry[0].entry_hi[11] in run 07, g_entry[2].entry_hi[6] in
# run 08), and the entry names every FIFO word bit.
[[crossing]]
scheme = "other"
from = ["u_capture.u_fifo.g_entry*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out[7] carries the last bit of chain 7 and is read only by the tester in shift, where every register runs on scan_clk; in func the port is idle"
