# ===========================================================================
# darbuka_common.toml - sign-off settings shared by every revision
# ===========================================================================

patience = 3

# ---------------------------------------------------------------------------
# Ports that the specification's limits leave open
# ---------------------------------------------------------------------------
# Scan in functional mode: held by scan_en, timed against the chain's clock
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Clocks and resets
[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "pclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "presetn"
driver = "sg13g2_buf_4"

# Scan shift: every port at a quarter of the 40 ns shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan, added in layout
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# ---------------------------------------------------------------------------
# Registers that synthesis recodes
# ---------------------------------------------------------------------------
# The loader's queue and held entries share state that synthesis recodes, so
# the register-by-register comparison finds no partner for 60 of them (run
# r30, revision F). Each final netlist is proved equal to its RTL from power-up
# with registers free by the project's own equivalence check.
[[retimed]]
registers = ["u_coef.*"]
reason    = "synthesis recodes the coefficient loader's write queue and held entries; each final netlist is proved equal to its RTL from power-up by the project's own equivalence check (make equiv-layout, eco-R-equiv, f-equiv), and what these registers feed rests on the random runs"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req_q"]
reason = "APB request of the four-phase handshake, into clk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.addr_q", "u_apb.write_q", "u_apb.wdata_q"]
reason = "address, write flag and write data, held stable while the request is high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack_q"]
reason = "APB acknowledge of the four-phase handshake, into pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata_q"]
reason = "read data, held stable while the acknowledge is high"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "asynchronous resets, each released through its own synchronizer"

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers sit at word addresses and no writable field reaches above bit 15"

[[allow]]
what   = "unread_input"
names  = ["penable"]
reason = "the slave starts the crossing request in the setup phase, and by protocol the access phase follows it; an assertion holds that PREADY comes only with PENABLE"
