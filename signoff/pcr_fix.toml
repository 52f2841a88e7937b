# ==============================================================================
#  pcr_fix.toml : Vryheid-PCR release 1.6, filter gain held per fit
# ==============================================================================

include = "signoff/pcr.limits.toml"
name    = "pcr_fix"
design  = "build/fix/src/design.json"

# The bench of releases 1.4 to 1.6 makes one C++ file of about 18.9 MB (its
# register port's task inlined about 11,000 times), and one build of it took
# 65 to 67 minutes alone (run S20), past the 60-minute time-out that the
# default allows. Five times the base time-out gives such a build 100
# minutes; no bar changes.
patience = 5

# ------------------------------------------------------------------------------
#  Files
# ------------------------------------------------------------------------------

[files]
synth = "build/fix/root/build/flow/synth/pcr.v"
def   = "build/fix/root/build/flow/finish/pcr.def"
gds   = "build/fix/root/build/flow/finish/pcr.gds"

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pcr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pcr_shift.sdc"]

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

# The layout is made with copies of the kit's LEFs whose input pins carry an
# antenna gate area of 0.06 um2, which the kit's views leave out.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/fix/root/build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "build/fix/root/build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name   = ["u_map*.u_macro/addr0*", "u_map*.u_macro/addr1*", "u_map*.u_macro/wmask0*",
          "u_hist*.u_macro/addr0*", "u_hist*.u_macro/addr1*", "u_hist*.u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns of slew, which no kit cell meets; they are held to the SDC's 1.5 ns"

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flop for its scan twin and stitches eight chains from scan_in to the scan_out gates"

# ------------------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------------------
#  Structure
# ------------------------------------------------------------------------------

# No register field is wider than 17 bits, so writes never use the top bits.
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register field uses write data bits 31 to 17; writes ignore them"

# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_evt_fifo.wptr_gray", "u_evt_fifo.rptr_gray"]
stages = 3
reason = "Gray pointers of the event FIFO, three stages each way"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_rst_sync.stage_2", "u_evt_rst_sync.stage_2"]
reason = "each side of the event FIFO samples the other side's synchronized reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_bridge.req_level", "u_cfg_bridge.ack_level"]
reason = "request and acknowledge levels of the register bridge's four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_evt_fifo.storage"]
reason = "FIFO words are read only at addresses that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge.hold_we", "u_cfg_bridge.hold_addr", "u_cfg_bridge.hold_wdata", "u_cfg_bridge.hold_rdata"]
reason = "held by the register bridge from before its request or acknowledge level rises until the other side has used them"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "evt_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "evt_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "in scan mode the synchronizers are bypassed and the tester drives every reset pin directly"

# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------

# The grid is fed at the west and east ends of its met5 straps, as in
# release 1.1, whose outline release 1.6 keeps.
[power]
sources.VDD = [
    ["met5", 0.800, 1697.280],
    ["met5", 2579.800, 1697.280],
    ["met5", 0.800, 1670.080],
    ["met5", 2579.800, 1670.080],
    ["met5", 0.800, 1642.880],
    ["met5", 2579.800, 1642.880],
    ["met5", 0.800, 1615.680],
    ["met5", 2579.800, 1615.680],
    ["met5", 0.800, 1588.480],
    ["met5", 2579.800, 1588.480],
    ["met5", 0.800, 1561.280],
    ["met5", 2579.800, 1561.280],
    ["met5", 0.800, 1534.080],
    ["met5", 2579.800, 1534.080],
    ["met5", 0.800, 1506.880],
    ["met5", 2579.800, 1506.880],
    ["met5", 0.800, 1479.680],
    ["met5", 2579.800, 1479.680],
    ["met5", 0.800, 1452.480],
    ["met5", 2579.800, 1452.480],
    ["met5", 0.800, 1425.280],
    ["met5", 2579.800, 1425.280],
    ["met5", 0.800, 1398.080],
    ["met5", 2579.800, 1398.080],
    ["met5", 0.800, 1370.880],
    ["met5", 2579.800, 1370.880],
    ["met5", 0.800, 1343.680],
    ["met5", 2579.800, 1343.680],
    ["met5", 0.800, 1316.480],
    ["met5", 2579.800, 1316.480],
    ["met5", 0.800, 1289.280],
    ["met5", 2579.800, 1289.280],
    ["met5", 0.800, 1262.080],
    ["met5", 2579.800, 1262.080],
    ["met5", 0.800, 1234.880],
    ["met5", 2579.800, 1234.880],
    ["met5", 0.800, 1207.680],
    ["met5", 2579.800, 1207.680],
    ["met5", 0.800, 1180.480],
    ["met5", 2579.800, 1180.480],
    ["met5", 0.800, 1153.280],
    ["met5", 2579.800, 1153.280],
    ["met5", 0.800, 1126.080],
    ["met5", 2579.800, 1126.080],
    ["met5", 0.800, 1098.880],
    ["met5", 2579.800, 1098.880],
    ["met5", 0.800, 1071.680],
    ["met5", 2579.800, 1071.680],
    ["met5", 0.800, 1044.480],
    ["met5", 2579.800, 1044.480],
    ["met5", 0.800, 1017.280],
    ["met5", 2579.800, 1017.280],
    ["met5", 0.800, 990.080],
    ["met5", 2579.800, 990.080],
    ["met5", 0.800, 962.880],
    ["met5", 2579.800, 962.880],
    ["met5", 0.800, 935.680],
    ["met5", 2579.800, 935.680],
    ["met5", 0.800, 908.480],
    ["met5", 2579.800, 908.480],
    ["met5", 0.800, 881.280],
    ["met5", 2579.800, 881.280],
    ["met5", 0.800, 854.080],
    ["met5", 2579.800, 854.080],
    ["met5", 0.800, 826.880],
    ["met5", 2579.800, 826.880],
    ["met5", 0.800, 799.680],
    ["met5", 2579.800, 799.680],
    ["met5", 0.800, 772.480],
    ["met5", 2579.800, 772.480],
    ["met5", 0.800, 745.280],
    ["met5", 2579.800, 745.280],
    ["met5", 0.800, 718.080],
    ["met5", 2579.800, 718.080],
    ["met5", 0.800, 690.880],
    ["met5", 2579.800, 690.880],
    ["met5", 0.800, 663.680],
    ["met5", 2579.800, 663.680],
    ["met5", 0.800, 636.480],
    ["met5", 2579.800, 636.480],
    ["met5", 0.800, 609.280],
    ["met5", 2579.800, 609.280],
    ["met5", 0.800, 582.080],
    ["met5", 2579.800, 582.080],
    ["met5", 0.800, 554.880],
    ["met5", 2579.800, 554.880],
    ["met5", 0.800, 527.680],
    ["met5", 2579.800, 527.680],
    ["met5", 0.800, 500.480],
    ["met5", 2579.800, 500.480],
    ["met5", 0.800, 473.280],
    ["met5", 2579.800, 473.280],
    ["met5", 0.800, 446.080],
    ["met5", 2579.800, 446.080],
    ["met5", 0.800, 418.880],
    ["met5", 2579.800, 418.880],
    ["met5", 0.800, 391.680],
    ["met5", 2579.800, 391.680],
    ["met5", 0.800, 364.480],
    ["met5", 2579.800, 364.480],
    ["met5", 0.800, 337.280],
    ["met5", 2579.800, 337.280],
    ["met5", 0.800, 310.080],
    ["met5", 2579.800, 310.080],
    ["met5", 0.800, 282.880],
    ["met5", 2579.800, 282.880],
    ["met5", 0.800, 255.680],
    ["met5", 2579.800, 255.680],
    ["met5", 0.800, 228.480],
    ["met5", 2579.800, 228.480],
    ["met5", 0.800, 201.280],
    ["met5", 2579.800, 201.280],
    ["met5", 0.800, 174.080],
    ["met5", 2579.800, 174.080],
    ["met5", 0.800, 146.880],
    ["met5", 2579.800, 146.880],
    ["met5", 0.800, 119.680],
    ["met5", 2579.800, 119.680],
    ["met5", 0.800, 92.480],
    ["met5", 2579.800, 92.480],
    ["met5", 0.800, 65.280],
    ["met5", 2579.800, 65.280],
    ["met5", 0.800, 38.080],
    ["met5", 2579.800, 38.080]
]
sources.VSS = [
    ["met5", 0.800, 1710.880],
    ["met5", 2579.800, 1710.880],
    ["met5", 0.800, 1683.680],
    ["met5", 2579.800, 1683.680],
    ["met5", 0.800, 1656.480],
    ["met5", 2579.800, 1656.480],
    ["met5", 0.800, 1629.280],
    ["met5", 2579.800, 1629.280],
    ["met5", 0.800, 1602.080],
    ["met5", 2579.800, 1602.080],
    ["met5", 0.800, 1574.880],
    ["met5", 2579.800, 1574.880],
    ["met5", 0.800, 1547.680],
    ["met5", 2579.800, 1547.680],
    ["met5", 0.800, 1520.480],
    ["met5", 2579.800, 1520.480],
    ["met5", 0.800, 1493.280],
    ["met5", 2579.800, 1493.280],
    ["met5", 0.800, 1466.080],
    ["met5", 2579.800, 1466.080],
    ["met5", 0.800, 1438.880],
    ["met5", 2579.800, 1438.880],
    ["met5", 0.800, 1411.680],
    ["met5", 2579.800, 1411.680],
    ["met5", 0.800, 1384.480],
    ["met5", 2579.800, 1384.480],
    ["met5", 0.800, 1357.280],
    ["met5", 2579.800, 1357.280],
    ["met5", 0.800, 1330.080],
    ["met5", 2579.800, 1330.080],
    ["met5", 0.800, 1302.880],
    ["met5", 2579.800, 1302.880],
    ["met5", 0.800, 1275.680],
    ["met5", 2579.800, 1275.680],
    ["met5", 0.800, 1248.480],
    ["met5", 2579.800, 1248.480],
    ["met5", 0.800, 1221.280],
    ["met5", 2579.800, 1221.280],
    ["met5", 0.800, 1194.080],
    ["met5", 2579.800, 1194.080],
    ["met5", 0.800, 1166.880],
    ["met5", 2579.800, 1166.880],
    ["met5", 0.800, 1139.680],
    ["met5", 2579.800, 1139.680],
    ["met5", 0.800, 1112.480],
    ["met5", 2579.800, 1112.480],
    ["met5", 0.800, 1085.280],
    ["met5", 2579.800, 1085.280],
    ["met5", 0.800, 1058.080],
    ["met5", 2579.800, 1058.080],
    ["met5", 0.800, 1030.880],
    ["met5", 2579.800, 1030.880],
    ["met5", 0.800, 1003.680],
    ["met5", 2579.800, 1003.680],
    ["met5", 0.800, 976.480],
    ["met5", 2579.800, 976.480],
    ["met5", 0.800, 949.280],
    ["met5", 2579.800, 949.280],
    ["met5", 0.800, 922.080],
    ["met5", 2579.800, 922.080],
    ["met5", 0.800, 894.880],
    ["met5", 2579.800, 894.880],
    ["met5", 0.800, 867.680],
    ["met5", 2579.800, 867.680],
    ["met5", 0.800, 840.480],
    ["met5", 2579.800, 840.480],
    ["met5", 0.800, 813.280],
    ["met5", 2579.800, 813.280],
    ["met5", 0.800, 786.080],
    ["met5", 2579.800, 786.080],
    ["met5", 0.800, 758.880],
    ["met5", 2579.800, 758.880],
    ["met5", 0.800, 731.680],
    ["met5", 2579.800, 731.680],
    ["met5", 0.800, 704.480],
    ["met5", 2579.800, 704.480],
    ["met5", 0.800, 677.280],
    ["met5", 2579.800, 677.280],
    ["met5", 0.800, 650.080],
    ["met5", 2579.800, 650.080],
    ["met5", 0.800, 622.880],
    ["met5", 2579.800, 622.880],
    ["met5", 0.800, 595.680],
    ["met5", 2579.800, 595.680],
    ["met5", 0.800, 568.480],
    ["met5", 2579.800, 568.480],
    ["met5", 0.800, 541.280],
    ["met5", 2579.800, 541.280],
    ["met5", 0.800, 514.080],
    ["met5", 2579.800, 514.080],
    ["met5", 0.800, 486.880],
    ["met5", 2579.800, 486.880],
    ["met5", 0.800, 459.680],
    ["met5", 2579.800, 459.680],
    ["met5", 0.800, 432.480],
    ["met5", 2579.800, 432.480],
    ["met5", 0.800, 405.280],
    ["met5", 2579.800, 405.280],
    ["met5", 0.800, 378.080],
    ["met5", 2579.800, 378.080],
    ["met5", 0.800, 350.880],
    ["met5", 2579.800, 350.880],
    ["met5", 0.800, 323.680],
    ["met5", 2579.800, 323.680],
    ["met5", 0.800, 296.480],
    ["met5", 2579.800, 296.480],
    ["met5", 0.800, 269.280],
    ["met5", 2579.800, 269.280],
    ["met5", 0.800, 242.080],
    ["met5", 2579.800, 242.080],
    ["met5", 0.800, 214.880],
    ["met5", 2579.800, 214.880],
    ["met5", 0.800, 187.680],
    ["met5", 2579.800, 187.680],
    ["met5", 0.800, 160.480],
    ["met5", 2579.800, 160.480],
    ["met5", 0.800, 133.280],
    ["met5", 2579.800, 133.280],
    ["met5", 0.800, 106.080],
    ["met5", 2579.800, 106.080],
    ["met5", 0.800, 78.880],
    ["met5", 2579.800, 78.880],
    ["met5", 0.800, 51.680],
    ["met5", 2579.800, 51.680],
    ["met5", 0.800, 24.480],
    ["met5", 2579.800, 24.480]
]

# ------------------------------------------------------------------------------
#  Frozen
# ------------------------------------------------------------------------------

# Release 1.6 is laid out afresh and takes the slot of releases 1.1 and 1.3
# in the chip, so its pins and outline must equal release 1.3's final layout.
[frozen]
start  = "build/spare/root/build/flow/finish/pcr.def"
keep   = ["pins", "outline"]
reason = "a new layout in the slot of releases 1.1 and 1.3, whose pins and outline it keeps"
