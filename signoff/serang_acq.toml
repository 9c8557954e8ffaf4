include = "signoff/serang_acq.limits.toml"
design = "design.json"

# axi_clk is a synchronous divide-by-two of core_clk made outside the block
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/serang_acq/1_synth.v"
odb   = "build/serang_acq/6_final.odb"
gds   = "build/serang_acq/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
# Port drivers, loads and the shift-mode budgets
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

# The tester's budget in scan shift: 40% of the 50 ns scan_clk period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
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
