# ============================================================
# ceanothus_ecr.common.toml  Modes, macros, scan and crossings
# ============================================================

related_clocks = [["core_clk", "cfg_clk"]]

# ============================================================
# Modes
# ============================================================

[[mode]]
name = "func"
sdc  = ["constraints/ceanothus_ecr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ceanothus_ecr_shift.sdc"]

# ============================================================
# Macros
# ============================================================

# The layout uses copies of the kit LEFs with a gate area on every
# input pin, so that antenna repair protects the nets into the SRAMs.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no standard cell drives; the SDC holds every net, these pins included, to the 0.5 ns default of the same views"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0, sky130_sram_1kbyte_1rw1r_8x1024_8 = 2.0 }

# ============================================================
# Scan
# ============================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lock-up latches are added in the layout; the RTL ties the scan outputs low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain changes clock domain"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]",
          "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]",
          "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
          "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]",
          "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]",
          "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "the register map has no writable bits in write data bits 31:10 or in bytes 2 and 3"

# ============================================================
# Crossings
# ============================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.wr_gray", "u_rx_fifo.rd_gray", "u_clean_fifo.wr_gray", "u_clean_fifo.rd_gray",
          "u_tx_fifo.wr_gray", "u_tx_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, two-flop synchronizers in the reading domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.rd_open", "u_rx_fifo.rd_token", "u_rx_fifo.token_stages", "u_clean_fifo.rd_open",
          "u_clean_fifo.rd_token", "u_clean_fifo.token_stages", "u_tx_fifo.rd_open", "u_tx_fifo.rd_token",
          "u_tx_fifo.token_stages"]
reason = "FIFO opening handshake: the read side's open flag and token, each a level held until the other side answers, and the write side's returned token, through two- and three-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.wr_out", "u_clean_fifo.wr_out", "u_tx_fifo.wr_out"]
reason = "the write side's own reset flop, sampled by the first flop of the read side's catch, which the write domain's reset clears, and two more stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_if.tx_running"]
reason = "level flag of the tx side, held for many tx cycles, two-flop synchronizer in core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.mem*", "u_clean_fifo.g_gated.g_word*", "u_tx_fifo.g_gated.g_word*"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n", "rx_rst_n", "tx_rst_n"]
to     = ["u_core_reset.*", "u_cfg_reset.*", "u_rx_reset.*", "u_tx_reset.*"]
modes  = ["func"]
reason = "asynchronous reset pins, each reaching only the two-stage reset synchronizer of its own domain, so its assertion reaches that domain's flops at once and its release at a clock edge; other domains see it only through synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.held", "u_rx_reset.held"]
to     = ["u_rx_fifo.wr_caught", "u_clean_fifo.wr_caught", "u_tx_fifo.wr_caught"]
modes  = ["func"]
reason = "a write domain's synchronized reset clears only the first flop of a catch on the FIFO's read side, which sees the reset asserted and released at its own clock edges"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n", "rx_rst_n", "tx_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers during test, and all clocks run as one synchronous group"

[[crossing]]
scheme = "other"
from   = ["u_tx_*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "the last flop of chain 7, a tx_clk flop that the stitch picks by location, drives scan_out[7], which carries test data only in shift mode, where all four clocks form one synchronous group"
