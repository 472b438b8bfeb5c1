# ==============================================================================
# clarence_rdc_eco.toml    Sign-off configuration of the ECO for the kit update
# ==============================================================================

include = "signoff/clarence_rdc.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------------------
# The ECO changes no function, so the frozen synthesized netlist stays the
# reference of the equivalence check.
[files]
synth = "build/flow/synth/clarence_rdc.v"
def   = "build/eco/orfs/results/sky130hd/clarence_rdc/eco/6_final.def"
gds   = "build/eco/orfs/results/sky130hd/clarence_rdc/eco/6_final.gds"

# ------------------------------------------------------------------------------
# Kit update
# ------------------------------------------------------------------------------
# Each corner is extracted with the kit's rules of its own RC, with met1 to
# met3 capacitance raised 12% by eco/kit_update.tcl.
[[corner]]
name = "ss_100C_1v60"
rcx  = "build/eco/kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx  = "build/eco/kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx  = "build/eco/kit/rules.openrcx.sky130A.min.calibre"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
# The start is the copy of the frozen final layout that the ECO round read.
# The frozen tree holds no clkbuf_16, so the clock tree is kept whole. The
# a2111oi and o2111ai cells keep their names and places as the output stage of
# their two-cell replacement, so the placement of every start cell is kept.
# met5 and via4 carry only the supply grid. The logic is not compared here,
# because the new net between the two stages of each split gate makes the
# input cones of the registers behind them differ in structure. The
# equivalence check proves their function instead.
[frozen]
start  = "build/eco/start/6_final.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------
# Every added, removed, resized or moved cell, the swaps of banned cells
# included, stays within 3% of the logic cells.
[[goal]]
figure = "eco_changed_pct"
value  = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / logic_cells"
max    = 3.0

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
# The layout is made with a run-time copy of the SRAM LEF that gives every
# input pin a gate area, so that antenna repair protects the nets into it.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell
# meets; these pins are held to the constraints' max transition instead.
[[timing.macro_pin]]
name = [
    "u_survivor_bank0.u_macro/addr0*", "u_survivor_bank0.u_macro/addr1*", "u_survivor_bank0.u_macro/wmask0*",
    "u_survivor_bank1.u_macro/addr0*", "u_survivor_bank1.u_macro/addr1*", "u_survivor_bank1.u_macro/wmask0*",
    "u_survivor_bank2.u_macro/addr0*", "u_survivor_bank2.u_macro/addr1*", "u_survivor_bank2.u_macro/wmask0*",
    "u_survivor_bank3.u_macro/addr0*", "u_survivor_bank3.u_macro/addr1*", "u_survivor_bank3.u_macro/wmask0*",
    "u_history_bank0.u_macro/addr0*",  "u_history_bank0.u_macro/addr1*",  "u_history_bank0.u_macro/wmask0*",
    "u_history_bank1.u_macro/addr0*",  "u_history_bank1.u_macro/addr1*",  "u_history_bank1.u_macro/wmask0*",
]
reason = "the SRAM view's 0.04 ns input slew limit is met by no cell of the library; its setup and hold tables are flat in slew"

# ------------------------------------------------------------------------------
# Port budgets beside the locked ones
# ------------------------------------------------------------------------------
# The ready signals of both streams, as the specification states them.
[[timing.port]]
name     = ["det_ready"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = ["cmd_ready"]
output_ns = [0.0, 9.0]

# Scan ports, on their chain's clock. Their budgets are those of mode shift,
# which mode func keeps although scan_out is undefined there.
[[timing.port]]
name      = ["scan_in"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = ["scan_out"]
output_ns = [0.0, 10.0]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name     = ["adc_data0", "adc_data1"]
modes    = ["shift"]
input_ns = [0.0, 5.3]

[[timing.port]]
name     = ["cmd_valid", "cmd_data"]
modes    = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = ["det_valid", "det_data", "det_resp"]
modes     = ["shift"]
output_ns = [0.0, 9.0]

[[timing.port]]
name     = ["ecc_n_valid", "ecc_n_be", "ecc_n_data"]
modes    = ["shift"]
input_ns = [0.0, 11.0]

[[timing.port]]
name      = ["ecc_s_valid", "ecc_s_be", "ecc_s_data"]
modes     = ["shift"]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/clarence_rdc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clarence_rdc_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# Detected words, configuration and read-back, as the specification's
# crossing table lists them.
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.wr_gray", "u_fifo.rd_gray", "u_fifo.drop_toggle",
          "u_cfg_xfer.request", "u_cfg_xfer.acknowledge",
          "u_readback.request", "u_readback.acknowledge"]
reason = "Gray-coded FIFO pointers, the drop toggle and the handshake toggles, each through a 2-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_word[*].stored"]
to     = ["u_output_arbiter.det_data"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.held_ctrl", "u_regs.held_clip", "u_regs.held_mu", "u_regs.held_train_shift",
          "u_cfg_xfer.op_kind", "u_cfg_xfer.op_index", "u_cfg_xfer.op_data"]
reason = "held register set and host write, taken by ch_clk on the synchronized request toggle and held until it is acknowledged"

[[crossing]]
scheme = "qualified"
from   = ["u_readback.op_kind", "u_readback.op_index", "u_readback.holding"]
reason = "read-back request held until the synchronized request toggle takes it, and the holding register read on the synchronized acknowledge"

# Resets. Mode shift holds the resets released and bypasses the
# synchronizers, so these entries hold in mode func.
[[crossing]]
scheme = "reset"
from   = ["ch_rst_n"]
to     = ["u_reset_ctrl.u_ch_reset_sync.chain"]
modes  = ["func"]
reason = "ch_rst_n asserts asynchronously and is released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["sys_rst_n"]
to     = ["u_reset_ctrl.u_sys_reset_sync.sync_stage1"]
modes  = ["func"]
reason = "sys_rst_n is asserted and released through its 2-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_reset_ctrl.u_ch_reset_sync.chain[7]", "u_reset_ctrl.xfer_held_n"]
modes  = ["func"]
reason = "the ch internal reset reaches the FIFO write side only through the packer's output register, which the write side's own reset clears, so the write input changes only at ch_clk edges. It reaches sys only through the reset status synchronizer and, as the cleared acknowledge toggles, the handshakes' synchronizers. The shared FIFO and handshake reset, a sys_clk register, reaches ch only through the ch reset synchronizers of the FIFO write side and the handshakes"
