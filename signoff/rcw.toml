# ----------------------------------------------------------------------------
# rcw.toml  Sign-off configuration of the reconstruction writer
# ----------------------------------------------------------------------------

include = "signoff/rcw.limits.toml"
design  = "design.json"

# The block is flat, with about 140,000 cells after the tree and repair:
# every tool's time-out is taken four times over
patience = 4

# db names the database that the checks read, the final one unless a run
# sets another (-D db=2_floorplan, say, for the rtl check of a new
# synthesis before its layout)
[vars]
db = "6_final"

[files]
synth = "build/flow/orfs/results/asap7/rcw/base/1_2_yosys.v"
odb   = "build/flow/$db.odb"
gds   = "build/flow/6_final.gds"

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
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.commit_req", "u_config.commit_ack", "u_ring.snap_req", "u_config.snap_ack"]
reason = "commit and snapshot handshakes between ring_clk and clk, each through an rcw_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.shadow*"]
reason = "shadow set, held while a commit is pending and copied on the synchronized commit_req"

[[crossing]]
scheme = "qualified"
from   = ["u_config.snap_hold*"]
reason = "status snapshot, loaded as snap_ack rises and held while it is high whichever side resets, and taken on the synchronized snap_ack"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through rcw_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses rcw_reset_sync, and shift times both reset pins as scan inputs"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains after global placement"

# ----------------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ref_axi_awid", "ref_axi_awsize", "ref_axi_awburst", "ref_axi_awlock",
          "ref_axi_awcache", "ref_axi_awprot", "ref_axi_awqos",
          "dsp_axi_awid", "dsp_axi_awsize", "dsp_axi_awburst", "dsp_axi_awlock",
          "dsp_axi_awcache", "dsp_axi_awprot", "dsp_axi_awqos",
          "ref_axi_awaddr[0]", "ref_axi_awaddr[1]", "ref_axi_awaddr[2]", "ref_axi_awaddr[3]",
          "dsp_axi_awaddr[0]", "dsp_axi_awaddr[1]", "dsp_axi_awaddr[2]", "dsp_axi_awaddr[3]",
          "ref_axi_awlen[4]", "ref_axi_awlen[5]", "ref_axi_awlen[6]", "ref_axi_awlen[7]",
          "dsp_axi_awlen[4]", "dsp_axi_awlen[5]", "dsp_axi_awlen[6]", "dsp_axi_awlen[7]",
          "ref_axi_wstrb"]
reason = "AXI4 fields that the interface fixes (ID 0, 16-byte INCR, normal access, burst addresses a multiple of 16, at most 16 beats, full strobes on the reference master), driven by tie cells"

[[allow]]
what   = "constant_output"
names  = ["dsp_axi_awlen[3]"]
reason = "a display burst carries one CTU's segment of one output line, at most six 16-byte beats, so its length field stays below 8"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The chip grid reaches the block only through its M9 supply pins. Feed
# points stand every 48 um along each M9 strap of the frozen outline (die
# 303.264 x 189.540 um), along each net's straps every 24 um: VSS from
# x = 8.16 um, VDD from x = 20.16 um.
[power]
mode        = "func"
sources.VDD = [
  ["M9",   20.16,   26.0],
  ["M9",   20.16,   74.0],
  ["M9",   20.16,  122.0],
  ["M9",   20.16,  170.0],
  ["M9",   44.16,   26.0],
  ["M9",   44.16,   74.0],
  ["M9",   44.16,  122.0],
  ["M9",   44.16,  170.0],
  ["M9",   68.16,   26.0],
  ["M9",   68.16,   74.0],
  ["M9",   68.16,  122.0],
  ["M9",   68.16,  170.0],
  ["M9",   92.16,   26.0],
  ["M9",   92.16,   74.0],
  ["M9",   92.16,  122.0],
  ["M9",   92.16,  170.0],
  ["M9",  116.16,   26.0],
  ["M9",  116.16,   74.0],
  ["M9",  116.16,  122.0],
  ["M9",  116.16,  170.0],
  ["M9",  140.16,   26.0],
  ["M9",  140.16,   74.0],
  ["M9",  140.16,  122.0],
  ["M9",  140.16,  170.0],
  ["M9",  164.16,   26.0],
  ["M9",  164.16,   74.0],
  ["M9",  164.16,  122.0],
  ["M9",  164.16,  170.0],
  ["M9",  188.16,   26.0],
  ["M9",  188.16,   74.0],
  ["M9",  188.16,  122.0],
  ["M9",  188.16,  170.0],
  ["M9",  212.16,   26.0],
  ["M9",  212.16,   74.0],
  ["M9",  212.16,  122.0],
  ["M9",  212.16,  170.0],
  ["M9",  236.16,   26.0],
  ["M9",  236.16,   74.0],
  ["M9",  236.16,  122.0],
  ["M9",  236.16,  170.0],
  ["M9",  260.16,   26.0],
  ["M9",  260.16,   74.0],
  ["M9",  260.16,  122.0],
  ["M9",  260.16,  170.0],
  ["M9",  284.16,   26.0],
  ["M9",  284.16,   74.0],
  ["M9",  284.16,  122.0],
  ["M9",  284.16,  170.0],
]
sources.VSS = [
  ["M9",    8.16,   26.0],
  ["M9",    8.16,   74.0],
  ["M9",    8.16,  122.0],
  ["M9",    8.16,  170.0],
  ["M9",   32.16,   26.0],
  ["M9",   32.16,   74.0],
  ["M9",   32.16,  122.0],
  ["M9",   32.16,  170.0],
  ["M9",   56.16,   26.0],
  ["M9",   56.16,   74.0],
  ["M9",   56.16,  122.0],
  ["M9",   56.16,  170.0],
  ["M9",   80.16,   26.0],
  ["M9",   80.16,   74.0],
  ["M9",   80.16,  122.0],
  ["M9",   80.16,  170.0],
  ["M9",  104.16,   26.0],
  ["M9",  104.16,   74.0],
  ["M9",  104.16,  122.0],
  ["M9",  104.16,  170.0],
  ["M9",  128.16,   26.0],
  ["M9",  128.16,   74.0],
  ["M9",  128.16,  122.0],
  ["M9",  128.16,  170.0],
  ["M9",  152.16,   26.0],
  ["M9",  152.16,   74.0],
  ["M9",  152.16,  122.0],
  ["M9",  152.16,  170.0],
  ["M9",  176.16,   26.0],
  ["M9",  176.16,   74.0],
  ["M9",  176.16,  122.0],
  ["M9",  176.16,  170.0],
  ["M9",  200.16,   26.0],
  ["M9",  200.16,   74.0],
  ["M9",  200.16,  122.0],
  ["M9",  200.16,  170.0],
  ["M9",  224.16,   26.0],
  ["M9",  224.16,   74.0],
  ["M9",  224.16,  122.0],
  ["M9",  224.16,  170.0],
  ["M9",  248.16,   26.0],
  ["M9",  248.16,   74.0],
  ["M9",  248.16,  122.0],
  ["M9",  248.16,  170.0],
  ["M9",  272.16,   26.0],
  ["M9",  272.16,   74.0],
  ["M9",  272.16,  122.0],
  ["M9",  272.16,  170.0],
  ["M9",  296.16,   26.0],
  ["M9",  296.16,   74.0],
  ["M9",  296.16,  122.0],
  ["M9",  296.16,  170.0],
]
