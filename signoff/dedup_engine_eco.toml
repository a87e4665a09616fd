# ----------------------------------------------------------------------------
# dedup_engine_eco.toml    Sign-off of the ECO under the late rule release
# ----------------------------------------------------------------------------

include  = "signoff/dedup_engine.limits.toml"
name     = "dedup_engine_eco"
design   = "design.json"
patience = 3

[files]
synth = "build/synth/dedup_engine_buses.v"
odb   = "build/kit_eco/final/dedup_engine.odb"
gds   = "build/kit_eco/final/dedup_engine.gds"

# ----------------------------------------------------------------------------
# Kit views of the release
# ----------------------------------------------------------------------------

# The cell LEFs and Liberty lack the banned xp33 cells of every Vt, and the
# rules carry the higher M2 to M5 capacitance. All are built by make kit
# under build/kit. Every Vt is loaded at each corner, since a corner that
# names its own lib replaces the kit's whole list.
[platform]
lef = ["$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
       "build/kit/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[corner]]
name = "SS"
lib  = ["build/kit/lib/asap7sc7p5t_*_SS_nldm_*.lib"]
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = ["build/kit/lib/asap7sc7p5t_*_TT_nldm_*.lib"]
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = ["build/kit/lib/asap7sc7p5t_*_FF_nldm_*.lib"]
rcx  = "build/kit/rcx_patterns.rules"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# Cells may be resized or buffered against the new wire load, while the
# ports, their pins and the outline stay as placed in the final layout
[frozen]
start = "build/final/dedup_engine.odb"
keep  = ["ports", "logic", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------

[power]
workload = "test=workload,seed=1,wstall_pct=10,bdelay_min=20,bdelay_max=120,verilator+quiet"
mode     = "func"

# ----------------------------------------------------------------------------
# Scan, added by the flow after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "each raw reset enters its own two-stage synchronizer on clk"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
          "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason = "reads are 64-byte aligned (Ports and Registers, section 1.5)"

[[allow]]
what   = "constant_output"
names  = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]",
          "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]", "m_axi_awaddr[7]"]
reason = "write bursts are 256-byte aligned (Ports and Registers, section 1.5)"

[[allow]]
what   = "constant_output"
names  = ["m_axi_awlen[0]", "m_axi_awlen[1]", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]",
          "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "every write burst has 4 beats, so AWLEN is always 3"

[[allow]]
what   = "constant_output"
names  = ["m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "read bursts are at most 32 beats"

[[allow]]
what   = "constant_output"
names  = ["m_axi_arid[3]", "m_axi_arid[4]"]
reason = "read IDs are the way number 0 to 7 or 0x20 and 0x21"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "responses are only OKAY or SLVERR"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rid[3]", "m_axi_rid[4]"]
reason = "read IDs never set bits 4 and 3, so responses carry them at 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]"]
reason = "no register stores write data bits 11:8 (HI registers use 7:0, LO registers 31:12)"

# ----------------------------------------------------------------------------
# Unit benches counted for coverage
# ----------------------------------------------------------------------------

# The B and verify AR skid registers fill only in these benches: the run
# writer always takes B, and verify has at most two reads in flight.
[[extra_bench]]
top   = "axi_manager_tb"
files = ["tests/unit/axi_manager_tb.sv"]

# Only this bench starts a pass with no runs
[[extra_bench]]
top   = "leaf_reader_tb"
files = ["tests/unit/leaf_reader_tb.sv"]

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "epoch_sequencer"
text   = ["default: begin"]
reason = "state_q only ever holds the named states, so the default arm has no entry"
