# ----------------------------------------------------------------
# ici_canceller.common.toml  Sign-off settings shared by all revisions
# ----------------------------------------------------------------

# ================================================================
# Corners
# ================================================================
# The kit's own cell library, release 0.1.4, which the flow reads. Without
# these entries the timing is judged with the older copy, release 0.1.3,
# that the flow scripts' platform carries, and the flow's own figures read
# 0.09 to 0.15 ns lower than sign-off's on the same database.
[[corner]]
name = "slow_1p08V_125C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# ================================================================
# Macros
# ================================================================
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ================================================================
# Scan
# ================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after global placement"

# ================================================================
# Unread inputs
# ================================================================
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "a slave tells a transfer from IDLE and BUSY by bit 1 alone, and treats SEQ as NONSEQ"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 25"

# ================================================================
# Power
# ================================================================
# The chip's TopMetal2 straps are assumed every 200 um, VDD at
# y = 100 + 200k um and VSS at y = 200 + 200k um, and feed the block
# where they cross its TopMetal1 straps.
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1", 85.68, 100.0], ["TopMetal1", 85.68, 300.0], ["TopMetal1", 85.68, 500.0], ["TopMetal1", 85.68, 700.0], ["TopMetal1", 85.68, 900.0], ["TopMetal1", 85.68, 1100.0], ["TopMetal1", 85.68, 1300.0], ["TopMetal1", 85.68, 1500.0], ["TopMetal1", 85.68, 1700.0], ["TopMetal1", 85.68, 1900.0],
    ["TopMetal1", 186.48, 100.0], ["TopMetal1", 186.48, 300.0], ["TopMetal1", 186.48, 500.0], ["TopMetal1", 186.48, 700.0], ["TopMetal1", 186.48, 900.0], ["TopMetal1", 186.48, 1100.0], ["TopMetal1", 186.48, 1300.0], ["TopMetal1", 186.48, 1500.0], ["TopMetal1", 186.48, 1700.0], ["TopMetal1", 186.48, 1900.0],
    ["TopMetal1", 287.28, 100.0], ["TopMetal1", 287.28, 300.0], ["TopMetal1", 287.28, 500.0], ["TopMetal1", 287.28, 700.0], ["TopMetal1", 287.28, 900.0], ["TopMetal1", 287.28, 1100.0], ["TopMetal1", 287.28, 1300.0], ["TopMetal1", 287.28, 1500.0], ["TopMetal1", 287.28, 1700.0], ["TopMetal1", 287.28, 1900.0],
    ["TopMetal1", 388.08, 100.0], ["TopMetal1", 388.08, 300.0], ["TopMetal1", 388.08, 500.0], ["TopMetal1", 388.08, 700.0], ["TopMetal1", 388.08, 900.0], ["TopMetal1", 388.08, 1100.0], ["TopMetal1", 388.08, 1300.0], ["TopMetal1", 388.08, 1500.0], ["TopMetal1", 388.08, 1700.0], ["TopMetal1", 388.08, 1900.0],
    ["TopMetal1", 488.88, 100.0], ["TopMetal1", 488.88, 300.0], ["TopMetal1", 488.88, 500.0], ["TopMetal1", 488.88, 700.0], ["TopMetal1", 488.88, 900.0], ["TopMetal1", 488.88, 1100.0], ["TopMetal1", 488.88, 1300.0], ["TopMetal1", 488.88, 1500.0], ["TopMetal1", 488.88, 1700.0], ["TopMetal1", 488.88, 1900.0],
    ["TopMetal1", 589.68, 100.0], ["TopMetal1", 589.68, 300.0], ["TopMetal1", 589.68, 500.0], ["TopMetal1", 589.68, 700.0], ["TopMetal1", 589.68, 900.0], ["TopMetal1", 589.68, 1100.0], ["TopMetal1", 589.68, 1300.0], ["TopMetal1", 589.68, 1500.0], ["TopMetal1", 589.68, 1700.0], ["TopMetal1", 589.68, 1900.0],
    ["TopMetal1", 690.48, 100.0], ["TopMetal1", 690.48, 300.0], ["TopMetal1", 690.48, 500.0], ["TopMetal1", 690.48, 700.0], ["TopMetal1", 690.48, 900.0], ["TopMetal1", 690.48, 1100.0], ["TopMetal1", 690.48, 1300.0], ["TopMetal1", 690.48, 1500.0], ["TopMetal1", 690.48, 1700.0], ["TopMetal1", 690.48, 1900.0],
    ["TopMetal1", 791.28, 100.0], ["TopMetal1", 791.28, 300.0], ["TopMetal1", 791.28, 500.0], ["TopMetal1", 791.28, 700.0], ["TopMetal1", 791.28, 900.0], ["TopMetal1", 791.28, 1100.0], ["TopMetal1", 791.28, 1300.0], ["TopMetal1", 791.28, 1500.0], ["TopMetal1", 791.28, 1700.0], ["TopMetal1", 791.28, 1900.0],
    ["TopMetal1", 892.08, 100.0], ["TopMetal1", 892.08, 300.0], ["TopMetal1", 892.08, 500.0], ["TopMetal1", 892.08, 700.0], ["TopMetal1", 892.08, 900.0], ["TopMetal1", 892.08, 1100.0], ["TopMetal1", 892.08, 1300.0], ["TopMetal1", 892.08, 1500.0], ["TopMetal1", 892.08, 1700.0], ["TopMetal1", 892.08, 1900.0],
    ["TopMetal1", 992.88, 100.0], ["TopMetal1", 992.88, 300.0], ["TopMetal1", 992.88, 500.0], ["TopMetal1", 992.88, 700.0], ["TopMetal1", 992.88, 900.0], ["TopMetal1", 992.88, 1100.0], ["TopMetal1", 992.88, 1300.0], ["TopMetal1", 992.88, 1500.0], ["TopMetal1", 992.88, 1700.0], ["TopMetal1", 992.88, 1900.0],
    ["TopMetal1", 1093.68, 100.0], ["TopMetal1", 1093.68, 300.0], ["TopMetal1", 1093.68, 500.0], ["TopMetal1", 1093.68, 700.0], ["TopMetal1", 1093.68, 900.0], ["TopMetal1", 1093.68, 1100.0], ["TopMetal1", 1093.68, 1300.0], ["TopMetal1", 1093.68, 1500.0], ["TopMetal1", 1093.68, 1700.0], ["TopMetal1", 1093.68, 1900.0],
    ["TopMetal1", 1194.48, 100.0], ["TopMetal1", 1194.48, 300.0], ["TopMetal1", 1194.48, 500.0], ["TopMetal1", 1194.48, 700.0], ["TopMetal1", 1194.48, 900.0], ["TopMetal1", 1194.48, 1100.0], ["TopMetal1", 1194.48, 1300.0], ["TopMetal1", 1194.48, 1500.0], ["TopMetal1", 1194.48, 1700.0], ["TopMetal1", 1194.48, 1900.0],
    ["TopMetal1", 1295.28, 100.0], ["TopMetal1", 1295.28, 300.0], ["TopMetal1", 1295.28, 500.0], ["TopMetal1", 1295.28, 700.0], ["TopMetal1", 1295.28, 900.0], ["TopMetal1", 1295.28, 1100.0], ["TopMetal1", 1295.28, 1300.0], ["TopMetal1", 1295.28, 1500.0], ["TopMetal1", 1295.28, 1700.0], ["TopMetal1", 1295.28, 1900.0],
    ["TopMetal1", 1396.08, 100.0], ["TopMetal1", 1396.08, 300.0], ["TopMetal1", 1396.08, 500.0], ["TopMetal1", 1396.08, 700.0], ["TopMetal1", 1396.08, 900.0], ["TopMetal1", 1396.08, 1100.0], ["TopMetal1", 1396.08, 1300.0], ["TopMetal1", 1396.08, 1500.0], ["TopMetal1", 1396.08, 1700.0], ["TopMetal1", 1396.08, 1900.0],
    ["TopMetal1", 1496.88, 100.0], ["TopMetal1", 1496.88, 300.0], ["TopMetal1", 1496.88, 500.0], ["TopMetal1", 1496.88, 700.0], ["TopMetal1", 1496.88, 900.0], ["TopMetal1", 1496.88, 1100.0], ["TopMetal1", 1496.88, 1300.0], ["TopMetal1", 1496.88, 1500.0], ["TopMetal1", 1496.88, 1700.0], ["TopMetal1", 1496.88, 1900.0],
    ["TopMetal1", 1597.68, 100.0], ["TopMetal1", 1597.68, 300.0], ["TopMetal1", 1597.68, 500.0], ["TopMetal1", 1597.68, 700.0], ["TopMetal1", 1597.68, 900.0], ["TopMetal1", 1597.68, 1100.0], ["TopMetal1", 1597.68, 1300.0], ["TopMetal1", 1597.68, 1500.0], ["TopMetal1", 1597.68, 1700.0], ["TopMetal1", 1597.68, 1900.0],
    ["TopMetal1", 1698.48, 100.0], ["TopMetal1", 1698.48, 300.0], ["TopMetal1", 1698.48, 500.0], ["TopMetal1", 1698.48, 700.0], ["TopMetal1", 1698.48, 900.0], ["TopMetal1", 1698.48, 1100.0], ["TopMetal1", 1698.48, 1300.0], ["TopMetal1", 1698.48, 1500.0], ["TopMetal1", 1698.48, 1700.0], ["TopMetal1", 1698.48, 1900.0],
    ["TopMetal1", 1799.28, 100.0], ["TopMetal1", 1799.28, 300.0], ["TopMetal1", 1799.28, 500.0], ["TopMetal1", 1799.28, 700.0], ["TopMetal1", 1799.28, 900.0], ["TopMetal1", 1799.28, 1100.0], ["TopMetal1", 1799.28, 1300.0], ["TopMetal1", 1799.28, 1500.0], ["TopMetal1", 1799.28, 1700.0], ["TopMetal1", 1799.28, 1900.0],
    ["TopMetal1", 1900.08, 100.0], ["TopMetal1", 1900.08, 300.0], ["TopMetal1", 1900.08, 500.0], ["TopMetal1", 1900.08, 700.0], ["TopMetal1", 1900.08, 900.0], ["TopMetal1", 1900.08, 1100.0], ["TopMetal1", 1900.08, 1300.0], ["TopMetal1", 1900.08, 1500.0], ["TopMetal1", 1900.08, 1700.0], ["TopMetal1", 1900.08, 1900.0],
    ["TopMetal1", 2000.88, 100.0], ["TopMetal1", 2000.88, 300.0], ["TopMetal1", 2000.88, 500.0], ["TopMetal1", 2000.88, 700.0], ["TopMetal1", 2000.88, 900.0], ["TopMetal1", 2000.88, 1100.0], ["TopMetal1", 2000.88, 1300.0], ["TopMetal1", 2000.88, 1500.0], ["TopMetal1", 2000.88, 1700.0], ["TopMetal1", 2000.88, 1900.0],
    ["TopMetal1", 2101.68, 100.0], ["TopMetal1", 2101.68, 300.0], ["TopMetal1", 2101.68, 500.0], ["TopMetal1", 2101.68, 700.0], ["TopMetal1", 2101.68, 900.0], ["TopMetal1", 2101.68, 1100.0], ["TopMetal1", 2101.68, 1300.0], ["TopMetal1", 2101.68, 1500.0], ["TopMetal1", 2101.68, 1700.0], ["TopMetal1", 2101.68, 1900.0],
    ["TopMetal1", 2202.48, 100.0], ["TopMetal1", 2202.48, 300.0], ["TopMetal1", 2202.48, 500.0], ["TopMetal1", 2202.48, 700.0], ["TopMetal1", 2202.48, 900.0], ["TopMetal1", 2202.48, 1100.0], ["TopMetal1", 2202.48, 1300.0], ["TopMetal1", 2202.48, 1500.0], ["TopMetal1", 2202.48, 1700.0], ["TopMetal1", 2202.48, 1900.0],
    ["TopMetal1", 2303.28, 100.0], ["TopMetal1", 2303.28, 300.0], ["TopMetal1", 2303.28, 500.0], ["TopMetal1", 2303.28, 700.0], ["TopMetal1", 2303.28, 900.0], ["TopMetal1", 2303.28, 1100.0], ["TopMetal1", 2303.28, 1300.0], ["TopMetal1", 2303.28, 1500.0], ["TopMetal1", 2303.28, 1700.0], ["TopMetal1", 2303.28, 1900.0],
    ["TopMetal1", 2404.08, 100.0], ["TopMetal1", 2404.08, 300.0], ["TopMetal1", 2404.08, 500.0], ["TopMetal1", 2404.08, 700.0], ["TopMetal1", 2404.08, 900.0], ["TopMetal1", 2404.08, 1100.0], ["TopMetal1", 2404.08, 1300.0], ["TopMetal1", 2404.08, 1500.0], ["TopMetal1", 2404.08, 1700.0], ["TopMetal1", 2404.08, 1900.0],
    ["TopMetal1", 2504.88, 100.0], ["TopMetal1", 2504.88, 300.0], ["TopMetal1", 2504.88, 500.0], ["TopMetal1", 2504.88, 700.0], ["TopMetal1", 2504.88, 900.0], ["TopMetal1", 2504.88, 1100.0], ["TopMetal1", 2504.88, 1300.0], ["TopMetal1", 2504.88, 1500.0], ["TopMetal1", 2504.88, 1700.0], ["TopMetal1", 2504.88, 1900.0],
    ["TopMetal1", 2605.68, 100.0], ["TopMetal1", 2605.68, 300.0], ["TopMetal1", 2605.68, 500.0], ["TopMetal1", 2605.68, 700.0], ["TopMetal1", 2605.68, 900.0], ["TopMetal1", 2605.68, 1100.0], ["TopMetal1", 2605.68, 1300.0], ["TopMetal1", 2605.68, 1500.0], ["TopMetal1", 2605.68, 1700.0], ["TopMetal1", 2605.68, 1900.0],
    ["TopMetal1", 2706.48, 100.0], ["TopMetal1", 2706.48, 300.0], ["TopMetal1", 2706.48, 500.0], ["TopMetal1", 2706.48, 700.0], ["TopMetal1", 2706.48, 900.0], ["TopMetal1", 2706.48, 1100.0], ["TopMetal1", 2706.48, 1300.0], ["TopMetal1", 2706.48, 1500.0], ["TopMetal1", 2706.48, 1700.0], ["TopMetal1", 2706.48, 1900.0],
    ["TopMetal1", 2807.28, 100.0], ["TopMetal1", 2807.28, 300.0], ["TopMetal1", 2807.28, 500.0], ["TopMetal1", 2807.28, 700.0], ["TopMetal1", 2807.28, 900.0], ["TopMetal1", 2807.28, 1100.0], ["TopMetal1", 2807.28, 1300.0], ["TopMetal1", 2807.28, 1500.0], ["TopMetal1", 2807.28, 1700.0], ["TopMetal1", 2807.28, 1900.0],
    ["TopMetal1", 2908.08, 100.0], ["TopMetal1", 2908.08, 300.0], ["TopMetal1", 2908.08, 500.0], ["TopMetal1", 2908.08, 700.0], ["TopMetal1", 2908.08, 900.0], ["TopMetal1", 2908.08, 1100.0], ["TopMetal1", 2908.08, 1300.0], ["TopMetal1", 2908.08, 1500.0], ["TopMetal1", 2908.08, 1700.0], ["TopMetal1", 2908.08, 1900.0],
    ["TopMetal1", 3008.88, 100.0], ["TopMetal1", 3008.88, 300.0], ["TopMetal1", 3008.88, 500.0], ["TopMetal1", 3008.88, 700.0], ["TopMetal1", 3008.88, 900.0], ["TopMetal1", 3008.88, 1100.0], ["TopMetal1", 3008.88, 1300.0], ["TopMetal1", 3008.88, 1500.0], ["TopMetal1", 3008.88, 1700.0], ["TopMetal1", 3008.88, 1900.0]
]
sources.VSS = [
    ["TopMetal1", 35.28, 200.0], ["TopMetal1", 35.28, 400.0], ["TopMetal1", 35.28, 600.0], ["TopMetal1", 35.28, 800.0], ["TopMetal1", 35.28, 1000.0], ["TopMetal1", 35.28, 1200.0], ["TopMetal1", 35.28, 1400.0], ["TopMetal1", 35.28, 1600.0], ["TopMetal1", 35.28, 1800.0], ["TopMetal1", 35.28, 2000.0],
    ["TopMetal1", 136.08, 200.0], ["TopMetal1", 136.08, 400.0], ["TopMetal1", 136.08, 600.0], ["TopMetal1", 136.08, 800.0], ["TopMetal1", 136.08, 1000.0], ["TopMetal1", 136.08, 1200.0], ["TopMetal1", 136.08, 1400.0], ["TopMetal1", 136.08, 1600.0], ["TopMetal1", 136.08, 1800.0], ["TopMetal1", 136.08, 2000.0],
    ["TopMetal1", 236.88, 200.0], ["TopMetal1", 236.88, 400.0], ["TopMetal1", 236.88, 600.0], ["TopMetal1", 236.88, 800.0], ["TopMetal1", 236.88, 1000.0], ["TopMetal1", 236.88, 1200.0], ["TopMetal1", 236.88, 1400.0], ["TopMetal1", 236.88, 1600.0], ["TopMetal1", 236.88, 1800.0], ["TopMetal1", 236.88, 2000.0],
    ["TopMetal1", 337.68, 200.0], ["TopMetal1", 337.68, 400.0], ["TopMetal1", 337.68, 600.0], ["TopMetal1", 337.68, 800.0], ["TopMetal1", 337.68, 1000.0], ["TopMetal1", 337.68, 1200.0], ["TopMetal1", 337.68, 1400.0], ["TopMetal1", 337.68, 1600.0], ["TopMetal1", 337.68, 1800.0], ["TopMetal1", 337.68, 2000.0],
    ["TopMetal1", 438.48, 200.0], ["TopMetal1", 438.48, 400.0], ["TopMetal1", 438.48, 600.0], ["TopMetal1", 438.48, 800.0], ["TopMetal1", 438.48, 1000.0], ["TopMetal1", 438.48, 1200.0], ["TopMetal1", 438.48, 1400.0], ["TopMetal1", 438.48, 1600.0], ["TopMetal1", 438.48, 1800.0], ["TopMetal1", 438.48, 2000.0],
    ["TopMetal1", 539.28, 200.0], ["TopMetal1", 539.28, 400.0], ["TopMetal1", 539.28, 600.0], ["TopMetal1", 539.28, 800.0], ["TopMetal1", 539.28, 1000.0], ["TopMetal1", 539.28, 1200.0], ["TopMetal1", 539.28, 1400.0], ["TopMetal1", 539.28, 1600.0], ["TopMetal1", 539.28, 1800.0], ["TopMetal1", 539.28, 2000.0],
    ["TopMetal1", 640.08, 200.0], ["TopMetal1", 640.08, 400.0], ["TopMetal1", 640.08, 600.0], ["TopMetal1", 640.08, 800.0], ["TopMetal1", 640.08, 1000.0], ["TopMetal1", 640.08, 1200.0], ["TopMetal1", 640.08, 1400.0], ["TopMetal1", 640.08, 1600.0], ["TopMetal1", 640.08, 1800.0], ["TopMetal1", 640.08, 2000.0],
    ["TopMetal1", 740.88, 200.0], ["TopMetal1", 740.88, 400.0], ["TopMetal1", 740.88, 600.0], ["TopMetal1", 740.88, 800.0], ["TopMetal1", 740.88, 1000.0], ["TopMetal1", 740.88, 1200.0], ["TopMetal1", 740.88, 1400.0], ["TopMetal1", 740.88, 1600.0], ["TopMetal1", 740.88, 1800.0], ["TopMetal1", 740.88, 2000.0],
    ["TopMetal1", 841.68, 200.0], ["TopMetal1", 841.68, 400.0], ["TopMetal1", 841.68, 600.0], ["TopMetal1", 841.68, 800.0], ["TopMetal1", 841.68, 1000.0], ["TopMetal1", 841.68, 1200.0], ["TopMetal1", 841.68, 1400.0], ["TopMetal1", 841.68, 1600.0], ["TopMetal1", 841.68, 1800.0], ["TopMetal1", 841.68, 2000.0],
    ["TopMetal1", 942.48, 200.0], ["TopMetal1", 942.48, 400.0], ["TopMetal1", 942.48, 600.0], ["TopMetal1", 942.48, 800.0], ["TopMetal1", 942.48, 1000.0], ["TopMetal1", 942.48, 1200.0], ["TopMetal1", 942.48, 1400.0], ["TopMetal1", 942.48, 1600.0], ["TopMetal1", 942.48, 1800.0], ["TopMetal1", 942.48, 2000.0],
    ["TopMetal1", 1043.28, 200.0], ["TopMetal1", 1043.28, 400.0], ["TopMetal1", 1043.28, 600.0], ["TopMetal1", 1043.28, 800.0], ["TopMetal1", 1043.28, 1000.0], ["TopMetal1", 1043.28, 1200.0], ["TopMetal1", 1043.28, 1400.0], ["TopMetal1", 1043.28, 1600.0], ["TopMetal1", 1043.28, 1800.0], ["TopMetal1", 1043.28, 2000.0],
    ["TopMetal1", 1144.08, 200.0], ["TopMetal1", 1144.08, 400.0], ["TopMetal1", 1144.08, 600.0], ["TopMetal1", 1144.08, 800.0], ["TopMetal1", 1144.08, 1000.0], ["TopMetal1", 1144.08, 1200.0], ["TopMetal1", 1144.08, 1400.0], ["TopMetal1", 1144.08, 1600.0], ["TopMetal1", 1144.08, 1800.0], ["TopMetal1", 1144.08, 2000.0],
    ["TopMetal1", 1244.88, 200.0], ["TopMetal1", 1244.88, 400.0], ["TopMetal1", 1244.88, 600.0], ["TopMetal1", 1244.88, 800.0], ["TopMetal1", 1244.88, 1000.0], ["TopMetal1", 1244.88, 1200.0], ["TopMetal1", 1244.88, 1400.0], ["TopMetal1", 1244.88, 1600.0], ["TopMetal1", 1244.88, 1800.0], ["TopMetal1", 1244.88, 2000.0],
    ["TopMetal1", 1345.68, 200.0], ["TopMetal1", 1345.68, 400.0], ["TopMetal1", 1345.68, 600.0], ["TopMetal1", 1345.68, 800.0], ["TopMetal1", 1345.68, 1000.0], ["TopMetal1", 1345.68, 1200.0], ["TopMetal1", 1345.68, 1400.0], ["TopMetal1", 1345.68, 1600.0], ["TopMetal1", 1345.68, 1800.0], ["TopMetal1", 1345.68, 2000.0],
    ["TopMetal1", 1446.48, 200.0], ["TopMetal1", 1446.48, 400.0], ["TopMetal1", 1446.48, 600.0], ["TopMetal1", 1446.48, 800.0], ["TopMetal1", 1446.48, 1000.0], ["TopMetal1", 1446.48, 1200.0], ["TopMetal1", 1446.48, 1400.0], ["TopMetal1", 1446.48, 1600.0], ["TopMetal1", 1446.48, 1800.0], ["TopMetal1", 1446.48, 2000.0],
    ["TopMetal1", 1547.28, 200.0], ["TopMetal1", 1547.28, 400.0], ["TopMetal1", 1547.28, 600.0], ["TopMetal1", 1547.28, 800.0], ["TopMetal1", 1547.28, 1000.0], ["TopMetal1", 1547.28, 1200.0], ["TopMetal1", 1547.28, 1400.0], ["TopMetal1", 1547.28, 1600.0], ["TopMetal1", 1547.28, 1800.0], ["TopMetal1", 1547.28, 2000.0],
    ["TopMetal1", 1648.08, 200.0], ["TopMetal1", 1648.08, 400.0], ["TopMetal1", 1648.08, 600.0], ["TopMetal1", 1648.08, 800.0], ["TopMetal1", 1648.08, 1000.0], ["TopMetal1", 1648.08, 1200.0], ["TopMetal1", 1648.08, 1400.0], ["TopMetal1", 1648.08, 1600.0], ["TopMetal1", 1648.08, 1800.0], ["TopMetal1", 1648.08, 2000.0],
    ["TopMetal1", 1748.88, 200.0], ["TopMetal1", 1748.88, 400.0], ["TopMetal1", 1748.88, 600.0], ["TopMetal1", 1748.88, 800.0], ["TopMetal1", 1748.88, 1000.0], ["TopMetal1", 1748.88, 1200.0], ["TopMetal1", 1748.88, 1400.0], ["TopMetal1", 1748.88, 1600.0], ["TopMetal1", 1748.88, 1800.0], ["TopMetal1", 1748.88, 2000.0],
    ["TopMetal1", 1849.68, 200.0], ["TopMetal1", 1849.68, 400.0], ["TopMetal1", 1849.68, 600.0], ["TopMetal1", 1849.68, 800.0], ["TopMetal1", 1849.68, 1000.0], ["TopMetal1", 1849.68, 1200.0], ["TopMetal1", 1849.68, 1400.0], ["TopMetal1", 1849.68, 1600.0], ["TopMetal1", 1849.68, 1800.0], ["TopMetal1", 1849.68, 2000.0],
    ["TopMetal1", 1950.48, 200.0], ["TopMetal1", 1950.48, 400.0], ["TopMetal1", 1950.48, 600.0], ["TopMetal1", 1950.48, 800.0], ["TopMetal1", 1950.48, 1000.0], ["TopMetal1", 1950.48, 1200.0], ["TopMetal1", 1950.48, 1400.0], ["TopMetal1", 1950.48, 1600.0], ["TopMetal1", 1950.48, 1800.0], ["TopMetal1", 1950.48, 2000.0],
    ["TopMetal1", 2051.28, 200.0], ["TopMetal1", 2051.28, 400.0], ["TopMetal1", 2051.28, 600.0], ["TopMetal1", 2051.28, 800.0], ["TopMetal1", 2051.28, 1000.0], ["TopMetal1", 2051.28, 1200.0], ["TopMetal1", 2051.28, 1400.0], ["TopMetal1", 2051.28, 1600.0], ["TopMetal1", 2051.28, 1800.0], ["TopMetal1", 2051.28, 2000.0],
    ["TopMetal1", 2152.08, 200.0], ["TopMetal1", 2152.08, 400.0], ["TopMetal1", 2152.08, 600.0], ["TopMetal1", 2152.08, 800.0], ["TopMetal1", 2152.08, 1000.0], ["TopMetal1", 2152.08, 1200.0], ["TopMetal1", 2152.08, 1400.0], ["TopMetal1", 2152.08, 1600.0], ["TopMetal1", 2152.08, 1800.0], ["TopMetal1", 2152.08, 2000.0],
    ["TopMetal1", 2252.88, 200.0], ["TopMetal1", 2252.88, 400.0], ["TopMetal1", 2252.88, 600.0], ["TopMetal1", 2252.88, 800.0], ["TopMetal1", 2252.88, 1000.0], ["TopMetal1", 2252.88, 1200.0], ["TopMetal1", 2252.88, 1400.0], ["TopMetal1", 2252.88, 1600.0], ["TopMetal1", 2252.88, 1800.0], ["TopMetal1", 2252.88, 2000.0],
    ["TopMetal1", 2353.68, 200.0], ["TopMetal1", 2353.68, 400.0], ["TopMetal1", 2353.68, 600.0], ["TopMetal1", 2353.68, 800.0], ["TopMetal1", 2353.68, 1000.0], ["TopMetal1", 2353.68, 1200.0], ["TopMetal1", 2353.68, 1400.0], ["TopMetal1", 2353.68, 1600.0], ["TopMetal1", 2353.68, 1800.0], ["TopMetal1", 2353.68, 2000.0],
    ["TopMetal1", 2454.48, 200.0], ["TopMetal1", 2454.48, 400.0], ["TopMetal1", 2454.48, 600.0], ["TopMetal1", 2454.48, 800.0], ["TopMetal1", 2454.48, 1000.0], ["TopMetal1", 2454.48, 1200.0], ["TopMetal1", 2454.48, 1400.0], ["TopMetal1", 2454.48, 1600.0], ["TopMetal1", 2454.48, 1800.0], ["TopMetal1", 2454.48, 2000.0],
    ["TopMetal1", 2555.28, 200.0], ["TopMetal1", 2555.28, 400.0], ["TopMetal1", 2555.28, 600.0], ["TopMetal1", 2555.28, 800.0], ["TopMetal1", 2555.28, 1000.0], ["TopMetal1", 2555.28, 1200.0], ["TopMetal1", 2555.28, 1400.0], ["TopMetal1", 2555.28, 1600.0], ["TopMetal1", 2555.28, 1800.0], ["TopMetal1", 2555.28, 2000.0],
    ["TopMetal1", 2656.08, 200.0], ["TopMetal1", 2656.08, 400.0], ["TopMetal1", 2656.08, 600.0], ["TopMetal1", 2656.08, 800.0], ["TopMetal1", 2656.08, 1000.0], ["TopMetal1", 2656.08, 1200.0], ["TopMetal1", 2656.08, 1400.0], ["TopMetal1", 2656.08, 1600.0], ["TopMetal1", 2656.08, 1800.0], ["TopMetal1", 2656.08, 2000.0],
    ["TopMetal1", 2756.88, 200.0], ["TopMetal1", 2756.88, 400.0], ["TopMetal1", 2756.88, 600.0], ["TopMetal1", 2756.88, 800.0], ["TopMetal1", 2756.88, 1000.0], ["TopMetal1", 2756.88, 1200.0], ["TopMetal1", 2756.88, 1400.0], ["TopMetal1", 2756.88, 1600.0], ["TopMetal1", 2756.88, 1800.0], ["TopMetal1", 2756.88, 2000.0],
    ["TopMetal1", 2857.68, 200.0], ["TopMetal1", 2857.68, 400.0], ["TopMetal1", 2857.68, 600.0], ["TopMetal1", 2857.68, 800.0], ["TopMetal1", 2857.68, 1000.0], ["TopMetal1", 2857.68, 1200.0], ["TopMetal1", 2857.68, 1400.0], ["TopMetal1", 2857.68, 1600.0], ["TopMetal1", 2857.68, 1800.0], ["TopMetal1", 2857.68, 2000.0],
    ["TopMetal1", 2958.48, 200.0], ["TopMetal1", 2958.48, 400.0], ["TopMetal1", 2958.48, 600.0], ["TopMetal1", 2958.48, 800.0], ["TopMetal1", 2958.48, 1000.0], ["TopMetal1", 2958.48, 1200.0], ["TopMetal1", 2958.48, 1400.0], ["TopMetal1", 2958.48, 1600.0], ["TopMetal1", 2958.48, 1800.0], ["TopMetal1", 2958.48, 2000.0]
]

# ================================================================
# Crossings
# ================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["request", "acknowledge", "core_interrupt"]
reason = "request and acknowledge of the AHB handshake and the interrupt level, each through a two-stage sync_cell"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.meta", "u_reset_sync.released"]
modes  = ["func"]
reason = "the core reset asserts at once and is released after two clk edges"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_ahb_slave.u_core_reset_sync.meta"]
modes  = ["func"]
reason = "the AHB slave samples the core reset as a level through a two-stage sync_cell on hclk"

[[crossing]]
scheme = "qualified"
from   = ["access_address", "access_write", "access_write_data"]
reason = "address, direction and write data are held while the request is high and are used only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["register_data"]
to     = ["ahb_hrdata"]
reason = "read data are held while the acknowledge is high and are loaded only after the synchronized acknowledge"
