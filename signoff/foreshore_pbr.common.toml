# Foreshore-PBR sign-off settings that the base revision and the change order share

# SRAMs, with the layout's copies of their LEF (antenna gate area on every input)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns of slew, which no cell of the kit drives; they are held to the SDC's limit"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tone_fifo.write_gray", "u_tone_fifo.read_gray"]
reason = "tone FIFO pointers, Gray-coded, through pbr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_tone_fifo.storage"]
reason = "tone FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.acknowledge"]
reason = "register bridge four-phase request and acknowledge, through pbr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_addr", "u_reg_bridge.hold_write", "u_reg_bridge.hold_wdata", "u_reg_bridge.hold_rdata"]
reason = "register bridge words, held while the request or the acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_level"]
reason = "interrupt level, engine to fabric, through pbr_sync and then a register on irq"

[[crossing]]
scheme = "reset"
from = ["u_eng_reset.up_flop", "u_h_reset.up_flop", "u_mdm_reset.up_flop"]
reason = "reset state of each domain (its up flag, which falls with the reset port), taken by its partners through pbr_sync"

[[crossing]]
scheme = "reset"
from = ["eng_rst_n", "hresetn", "mdm_rst_n"]
modes = ["func"]
reason = "reset ports, released through pbr_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["eng_rst_n", "hresetn", "mdm_rst_n"]
modes = ["shift"]
reason = "in shift the reset ports bypass their synchronizers and are held inactive by the tester"

# Structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the AHB-Lite slave handles NONSEQ and SEQ transfers alike, so only htrans[1] tells an active transfer"

# Scan is stitched after the first placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in after synthesis, by the layout flow"

# Feed points for IR drop, made by 'make power-sources' from the met4 supply pins
[power]
sources.VPWR = [
    ["met4", 1033.360, 1100.000],
    ["met4", 1033.360, 1300.000],
    ["met4", 1033.360, 1500.000],
    ["met4", 1033.360, 2100.000],
    ["met4", 1033.360, 500.000],
    ["met4", 1033.360, 700.000],
    ["met4", 1033.360, 900.000],
    ["met4", 1083.360, 1100.000],
    ["met4", 1083.360, 1300.000],
    ["met4", 1083.360, 1500.000],
    ["met4", 1083.360, 2100.000],
    ["met4", 1083.360, 500.000],
    ["met4", 1083.360, 700.000],
    ["met4", 1083.360, 900.000],
    ["met4", 1133.360, 1100.000],
    ["met4", 1133.360, 1300.000],
    ["met4", 1133.360, 1500.000],
    ["met4", 1133.360, 2100.000],
    ["met4", 1133.360, 500.000],
    ["met4", 1133.360, 700.000],
    ["met4", 1133.360, 900.000],
    ["met4", 1183.360, 1100.000],
    ["met4", 1183.360, 1300.000],
    ["met4", 1183.360, 1500.000],
    ["met4", 1183.360, 2100.000],
    ["met4", 1183.360, 500.000],
    ["met4", 1183.360, 700.000],
    ["met4", 1183.360, 900.000],
    ["met4", 1233.360, 1100.000],
    ["met4", 1233.360, 1300.000],
    ["met4", 1233.360, 1500.000],
    ["met4", 1233.360, 2100.000],
    ["met4", 1233.360, 500.000],
    ["met4", 1233.360, 700.000],
    ["met4", 1233.360, 900.000],
    ["met4", 1283.360, 1100.000],
    ["met4", 1283.360, 1300.000],
    ["met4", 1283.360, 1500.000],
    ["met4", 1283.360, 2100.000],
    ["met4", 1283.360, 500.000],
    ["met4", 1283.360, 700.000],
    ["met4", 1283.360, 900.000],
    ["met4", 133.360, 1100.000],
    ["met4", 133.360, 1300.000],
    ["met4", 133.360, 1500.000],
    ["met4", 133.360, 2100.000],
    ["met4", 133.360, 500.000],
    ["met4", 133.360, 700.000],
    ["met4", 133.360, 900.000],
    ["met4", 1333.360, 100.000],
    ["met4", 1333.360, 1100.000],
    ["met4", 1333.360, 1300.000],
    ["met4", 1333.360, 1500.000],
    ["met4", 1333.360, 1700.000],
    ["met4", 1333.360, 1900.000],
    ["met4", 1333.360, 2100.000],
    ["met4", 1333.360, 300.000],
    ["met4", 1333.360, 500.000],
    ["met4", 1333.360, 700.000],
    ["met4", 1333.360, 900.000],
    ["met4", 1383.360, 1100.000],
    ["met4", 1383.360, 1300.000],
    ["met4", 1383.360, 1500.000],
    ["met4", 1383.360, 1700.000],
    ["met4", 1383.360, 1900.000],
    ["met4", 1383.360, 2100.000],
    ["met4", 1383.360, 500.000],
    ["met4", 1383.360, 700.000],
    ["met4", 1383.360, 900.000],
    ["met4", 1433.360, 1100.000],
    ["met4", 1433.360, 1300.000],
    ["met4", 1433.360, 1500.000],
    ["met4", 1433.360, 1700.000],
    ["met4", 1433.360, 1900.000],
    ["met4", 1433.360, 2100.000],
    ["met4", 1433.360, 500.000],
    ["met4", 1433.360, 700.000],
    ["met4", 1433.360, 900.000],
    ["met4", 1483.360, 1100.000],
    ["met4", 1483.360, 1300.000],
    ["met4", 1483.360, 1500.000],
    ["met4", 1483.360, 1700.000],
    ["met4", 1483.360, 1900.000],
    ["met4", 1483.360, 2100.000],
    ["met4", 1483.360, 500.000],
    ["met4", 1483.360, 700.000],
    ["met4", 1483.360, 900.000],
    ["met4", 1533.360, 1100.000],
    ["met4", 1533.360, 1300.000],
    ["met4", 1533.360, 1500.000],
    ["met4", 1533.360, 1700.000],
    ["met4", 1533.360, 1900.000],
    ["met4", 1533.360, 2100.000],
    ["met4", 1533.360, 2300.000],
    ["met4", 1533.360, 2500.000],
    ["met4", 1533.360, 500.000],
    ["met4", 1533.360, 700.000],
    ["met4", 1533.360, 900.000],
    ["met4", 1583.360, 1100.000],
    ["met4", 1583.360, 1300.000],
    ["met4", 1583.360, 1500.000],
    ["met4", 1583.360, 1700.000],
    ["met4", 1583.360, 1900.000],
    ["met4", 1583.360, 2100.000],
    ["met4", 1583.360, 2300.000],
    ["met4", 1583.360, 2500.000],
    ["met4", 1583.360, 500.000],
    ["met4", 1583.360, 700.000],
    ["met4", 1583.360, 900.000],
    ["met4", 1633.360, 1100.000],
    ["met4", 1633.360, 1300.000],
    ["met4", 1633.360, 1500.000],
    ["met4", 1633.360, 1700.000],
    ["met4", 1633.360, 1900.000],
    ["met4", 1633.360, 2100.000],
    ["met4", 1633.360, 2300.000],
    ["met4", 1633.360, 2500.000],
    ["met4", 1633.360, 500.000],
    ["met4", 1633.360, 700.000],
    ["met4", 1633.360, 900.000],
    ["met4", 1683.360, 1100.000],
    ["met4", 1683.360, 1300.000],
    ["met4", 1683.360, 1500.000],
    ["met4", 1683.360, 1700.000],
    ["met4", 1683.360, 1900.000],
    ["met4", 1683.360, 2100.000],
    ["met4", 1683.360, 2300.000],
    ["met4", 1683.360, 2500.000],
    ["met4", 1683.360, 500.000],
    ["met4", 1683.360, 700.000],
    ["met4", 1683.360, 900.000],
    ["met4", 1733.360, 1100.000],
    ["met4", 1733.360, 1300.000],
    ["met4", 1733.360, 1500.000],
    ["met4", 1733.360, 1700.000],
    ["met4", 1733.360, 1900.000],
    ["met4", 1733.360, 2100.000],
    ["met4", 1733.360, 2300.000],
    ["met4", 1733.360, 2500.000],
    ["met4", 1733.360, 500.000],
    ["met4", 1733.360, 700.000],
    ["met4", 1733.360, 900.000],
    ["met4", 1783.360, 1100.000],
    ["met4", 1783.360, 1300.000],
    ["met4", 1783.360, 1500.000],
    ["met4", 1783.360, 1700.000],
    ["met4", 1783.360, 1900.000],
    ["met4", 1783.360, 2100.000],
    ["met4", 1783.360, 2300.000],
    ["met4", 1783.360, 2500.000],
    ["met4", 1783.360, 500.000],
    ["met4", 1783.360, 700.000],
    ["met4", 1783.360, 900.000],
    ["met4", 183.360, 1100.000],
    ["met4", 183.360, 1300.000],
    ["met4", 183.360, 1500.000],
    ["met4", 183.360, 2100.000],
    ["met4", 183.360, 500.000],
    ["met4", 183.360, 700.000],
    ["met4", 183.360, 900.000],
    ["met4", 1833.360, 100.000],
    ["met4", 1833.360, 1100.000],
    ["met4", 1833.360, 1300.000],
    ["met4", 1833.360, 1500.000],
    ["met4", 1833.360, 300.000],
    ["met4", 1833.360, 500.000],
    ["met4", 1833.360, 700.000],
    ["met4", 1833.360, 900.000],
    ["met4", 1883.360, 100.000],
    ["met4", 1883.360, 1100.000],
    ["met4", 1883.360, 1300.000],
    ["met4", 1883.360, 1500.000],
    ["met4", 1883.360, 300.000],
    ["met4", 1883.360, 500.000],
    ["met4", 1883.360, 700.000],
    ["met4", 1883.360, 900.000],
    ["met4", 1933.360, 100.000],
    ["met4", 1933.360, 1100.000],
    ["met4", 1933.360, 1300.000],
    ["met4", 1933.360, 1500.000],
    ["met4", 1933.360, 300.000],
    ["met4", 1933.360, 500.000],
    ["met4", 1933.360, 700.000],
    ["met4", 1933.360, 900.000],
    ["met4", 1983.360, 100.000],
    ["met4", 1983.360, 1100.000],
    ["met4", 1983.360, 1300.000],
    ["met4", 1983.360, 1500.000],
    ["met4", 1983.360, 300.000],
    ["met4", 1983.360, 500.000],
    ["met4", 1983.360, 700.000],
    ["met4", 1983.360, 900.000],
    ["met4", 2033.360, 100.000],
    ["met4", 2033.360, 300.000],
    ["met4", 2033.360, 500.000],
    ["met4", 2033.360, 700.000],
    ["met4", 2033.360, 900.000],
    ["met4", 2083.360, 100.000],
    ["met4", 2083.360, 300.000],
    ["met4", 2083.360, 500.000],
    ["met4", 2083.360, 700.000],
    ["met4", 2083.360, 900.000],
    ["met4", 2133.360, 100.000],
    ["met4", 2133.360, 300.000],
    ["met4", 2133.360, 500.000],
    ["met4", 2133.360, 700.000],
    ["met4", 2133.360, 900.000],
    ["met4", 2183.360, 500.000],
    ["met4", 2183.360, 700.000],
    ["met4", 2183.360, 900.000],
    ["met4", 2233.360, 500.000],
    ["met4", 2233.360, 700.000],
    ["met4", 2233.360, 900.000],
    ["met4", 2283.360, 500.000],
    ["met4", 2283.360, 700.000],
    ["met4", 2283.360, 900.000],
    ["met4", 233.360, 1100.000],
    ["met4", 233.360, 1300.000],
    ["met4", 233.360, 1500.000],
    ["met4", 233.360, 2100.000],
    ["met4", 233.360, 500.000],
    ["met4", 233.360, 700.000],
    ["met4", 233.360, 900.000],
    ["met4", 2333.360, 500.000],
    ["met4", 2333.360, 700.000],
    ["met4", 2333.360, 900.000],
    ["met4", 2383.360, 500.000],
    ["met4", 2383.360, 700.000],
    ["met4", 2383.360, 900.000],
    ["met4", 2433.360, 500.000],
    ["met4", 2433.360, 700.000],
    ["met4", 2433.360, 900.000],
    ["met4", 2483.360, 1100.000],
    ["met4", 2483.360, 1300.000],
    ["met4", 2483.360, 1500.000],
    ["met4", 2483.360, 500.000],
    ["met4", 2483.360, 700.000],
    ["met4", 2483.360, 900.000],
    ["met4", 2533.360, 1500.000],
    ["met4", 2533.360, 500.000],
    ["met4", 2583.360, 1500.000],
    ["met4", 2583.360, 500.000],
    ["met4", 2633.360, 1500.000],
    ["met4", 2633.360, 500.000],
    ["met4", 2683.360, 100.000],
    ["met4", 2683.360, 1500.000],
    ["met4", 2683.360, 300.000],
    ["met4", 2683.360, 500.000],
    ["met4", 2733.360, 1500.000],
    ["met4", 2733.360, 500.000],
    ["met4", 2783.360, 1500.000],
    ["met4", 2783.360, 500.000],
    ["met4", 283.360, 1100.000],
    ["met4", 283.360, 1300.000],
    ["met4", 283.360, 1500.000],
    ["met4", 283.360, 2100.000],
    ["met4", 283.360, 500.000],
    ["met4", 283.360, 700.000],
    ["met4", 283.360, 900.000],
    ["met4", 2833.360, 1500.000],
    ["met4", 2833.360, 500.000],
    ["met4", 2883.360, 1500.000],
    ["met4", 2883.360, 500.000],
    ["met4", 2933.360, 1500.000],
    ["met4", 2933.360, 500.000],
    ["met4", 2983.360, 1500.000],
    ["met4", 2983.360, 500.000],
    ["met4", 3033.360, 1500.000],
    ["met4", 3033.360, 500.000],
    ["met4", 3083.360, 1500.000],
    ["met4", 3083.360, 500.000],
    ["met4", 3133.360, 1500.000],
    ["met4", 3133.360, 500.000],
    ["met4", 3183.360, 1500.000],
    ["met4", 3183.360, 500.000],
    ["met4", 3233.360, 100.000],
    ["met4", 3233.360, 1100.000],
    ["met4", 3233.360, 1300.000],
    ["met4", 3233.360, 1500.000],
    ["met4", 3233.360, 300.000],
    ["met4", 3233.360, 500.000],
    ["met4", 3233.360, 700.000],
    ["met4", 3233.360, 900.000],
    ["met4", 33.360, 100.000],
    ["met4", 33.360, 1100.000],
    ["met4", 33.360, 1300.000],
    ["met4", 33.360, 1500.000],
    ["met4", 33.360, 1700.000],
    ["met4", 33.360, 1900.000],
    ["met4", 33.360, 2100.000],
    ["met4", 33.360, 2300.000],
    ["met4", 33.360, 2500.000],
    ["met4", 33.360, 300.000],
    ["met4", 33.360, 500.000],
    ["met4", 33.360, 700.000],
    ["met4", 33.360, 900.000],
    ["met4", 333.360, 1100.000],
    ["met4", 333.360, 1300.000],
    ["met4", 333.360, 1500.000],
    ["met4", 333.360, 2100.000],
    ["met4", 333.360, 500.000],
    ["met4", 333.360, 700.000],
    ["met4", 333.360, 900.000],
    ["met4", 383.360, 1100.000],
    ["met4", 383.360, 1300.000],
    ["met4", 383.360, 1500.000],
    ["met4", 383.360, 2100.000],
    ["met4", 383.360, 500.000],
    ["met4", 383.360, 700.000],
    ["met4", 383.360, 900.000],
    ["met4", 433.360, 1100.000],
    ["met4", 433.360, 1300.000],
    ["met4", 433.360, 1500.000],
    ["met4", 433.360, 2100.000],
    ["met4", 433.360, 500.000],
    ["met4", 433.360, 700.000],
    ["met4", 433.360, 900.000],
    ["met4", 483.360, 1100.000],
    ["met4", 483.360, 1300.000],
    ["met4", 483.360, 1500.000],
    ["met4", 483.360, 2100.000],
    ["met4", 483.360, 500.000],
    ["met4", 483.360, 700.000],
    ["met4", 483.360, 900.000],
    ["met4", 533.360, 1100.000],
    ["met4", 533.360, 1300.000],
    ["met4", 533.360, 1500.000],
    ["met4", 533.360, 2100.000],
    ["met4", 533.360, 500.000],
    ["met4", 533.360, 700.000],
    ["met4", 533.360, 900.000],
    ["met4", 583.360, 1100.000],
    ["met4", 583.360, 1300.000],
    ["met4", 583.360, 1500.000],
    ["met4", 583.360, 1700.000],
    ["met4", 583.360, 1900.000],
    ["met4", 583.360, 2100.000],
    ["met4", 583.360, 500.000],
    ["met4", 583.360, 700.000],
    ["met4", 583.360, 900.000],
    ["met4", 633.360, 1100.000],
    ["met4", 633.360, 1300.000],
    ["met4", 633.360, 1500.000],
    ["met4", 633.360, 1700.000],
    ["met4", 633.360, 1900.000],
    ["met4", 633.360, 2100.000],
    ["met4", 633.360, 500.000],
    ["met4", 633.360, 700.000],
    ["met4", 633.360, 900.000],
    ["met4", 683.360, 1100.000],
    ["met4", 683.360, 1300.000],
    ["met4", 683.360, 1500.000],
    ["met4", 683.360, 1700.000],
    ["met4", 683.360, 1900.000],
    ["met4", 683.360, 2100.000],
    ["met4", 683.360, 500.000],
    ["met4", 683.360, 700.000],
    ["met4", 683.360, 900.000],
    ["met4", 733.360, 1100.000],
    ["met4", 733.360, 1300.000],
    ["met4", 733.360, 1500.000],
    ["met4", 733.360, 1700.000],
    ["met4", 733.360, 1900.000],
    ["met4", 733.360, 2100.000],
    ["met4", 733.360, 500.000],
    ["met4", 733.360, 700.000],
    ["met4", 733.360, 900.000],
    ["met4", 783.360, 100.000],
    ["met4", 783.360, 1100.000],
    ["met4", 783.360, 1300.000],
    ["met4", 783.360, 1500.000],
    ["met4", 783.360, 1700.000],
    ["met4", 783.360, 1900.000],
    ["met4", 783.360, 2100.000],
    ["met4", 783.360, 2300.000],
    ["met4", 783.360, 2500.000],
    ["met4", 783.360, 300.000],
    ["met4", 783.360, 500.000],
    ["met4", 783.360, 700.000],
    ["met4", 783.360, 900.000],
    ["met4", 83.360, 1100.000],
    ["met4", 83.360, 1300.000],
    ["met4", 83.360, 1500.000],
    ["met4", 83.360, 2100.000],
    ["met4", 83.360, 500.000],
    ["met4", 83.360, 700.000],
    ["met4", 83.360, 900.000],
    ["met4", 833.360, 1100.000],
    ["met4", 833.360, 1300.000],
    ["met4", 833.360, 1500.000],
    ["met4", 833.360, 2100.000],
    ["met4", 833.360, 500.000],
    ["met4", 833.360, 700.000],
    ["met4", 833.360, 900.000],
    ["met4", 883.360, 1100.000],
    ["met4", 883.360, 1300.000],
    ["met4", 883.360, 1500.000],
    ["met4", 883.360, 2100.000],
    ["met4", 883.360, 500.000],
    ["met4", 883.360, 700.000],
    ["met4", 883.360, 900.000],
    ["met4", 933.360, 1100.000],
    ["met4", 933.360, 1300.000],
    ["met4", 933.360, 1500.000],
    ["met4", 933.360, 2100.000],
    ["met4", 933.360, 500.000],
    ["met4", 933.360, 700.000],
    ["met4", 933.360, 900.000],
    ["met4", 983.360, 1100.000],
    ["met4", 983.360, 1300.000],
    ["met4", 983.360, 1500.000],
    ["met4", 983.360, 2100.000],
    ["met4", 983.360, 500.000],
    ["met4", 983.360, 700.000],
    ["met4", 983.360, 900.000],
]
sources.VGND = [
    ["met4", 1030.060, 1100.000],
    ["met4", 1030.060, 1300.000],
    ["met4", 1030.060, 1500.000],
    ["met4", 1030.060, 2100.000],
    ["met4", 1030.060, 500.000],
    ["met4", 1030.060, 700.000],
    ["met4", 1030.060, 900.000],
    ["met4", 1080.060, 1100.000],
    ["met4", 1080.060, 1300.000],
    ["met4", 1080.060, 1500.000],
    ["met4", 1080.060, 2100.000],
    ["met4", 1080.060, 500.000],
    ["met4", 1080.060, 700.000],
    ["met4", 1080.060, 900.000],
    ["met4", 1130.060, 1100.000],
    ["met4", 1130.060, 1300.000],
    ["met4", 1130.060, 1500.000],
    ["met4", 1130.060, 2100.000],
    ["met4", 1130.060, 500.000],
    ["met4", 1130.060, 700.000],
    ["met4", 1130.060, 900.000],
    ["met4", 1180.060, 1100.000],
    ["met4", 1180.060, 1300.000],
    ["met4", 1180.060, 1500.000],
    ["met4", 1180.060, 2100.000],
    ["met4", 1180.060, 500.000],
    ["met4", 1180.060, 700.000],
    ["met4", 1180.060, 900.000],
    ["met4", 1230.060, 1100.000],
    ["met4", 1230.060, 1300.000],
    ["met4", 1230.060, 1500.000],
    ["met4", 1230.060, 2100.000],
    ["met4", 1230.060, 500.000],
    ["met4", 1230.060, 700.000],
    ["met4", 1230.060, 900.000],
    ["met4", 1280.060, 1100.000],
    ["met4", 1280.060, 1300.000],
    ["met4", 1280.060, 1500.000],
    ["met4", 1280.060, 2100.000],
    ["met4", 1280.060, 500.000],
    ["met4", 1280.060, 700.000],
    ["met4", 1280.060, 900.000],
    ["met4", 130.060, 1100.000],
    ["met4", 130.060, 1300.000],
    ["met4", 130.060, 1500.000],
    ["met4", 130.060, 2100.000],
    ["met4", 130.060, 500.000],
    ["met4", 130.060, 700.000],
    ["met4", 130.060, 900.000],
    ["met4", 1330.060, 100.000],
    ["met4", 1330.060, 1100.000],
    ["met4", 1330.060, 1300.000],
    ["met4", 1330.060, 1500.000],
    ["met4", 1330.060, 1700.000],
    ["met4", 1330.060, 1900.000],
    ["met4", 1330.060, 2100.000],
    ["met4", 1330.060, 300.000],
    ["met4", 1330.060, 500.000],
    ["met4", 1330.060, 700.000],
    ["met4", 1330.060, 900.000],
    ["met4", 1380.060, 1100.000],
    ["met4", 1380.060, 1300.000],
    ["met4", 1380.060, 1500.000],
    ["met4", 1380.060, 1700.000],
    ["met4", 1380.060, 1900.000],
    ["met4", 1380.060, 2100.000],
    ["met4", 1380.060, 500.000],
    ["met4", 1380.060, 700.000],
    ["met4", 1380.060, 900.000],
    ["met4", 1430.060, 1100.000],
    ["met4", 1430.060, 1300.000],
    ["met4", 1430.060, 1500.000],
    ["met4", 1430.060, 1700.000],
    ["met4", 1430.060, 1900.000],
    ["met4", 1430.060, 2100.000],
    ["met4", 1430.060, 500.000],
    ["met4", 1430.060, 700.000],
    ["met4", 1430.060, 900.000],
    ["met4", 1480.060, 1100.000],
    ["met4", 1480.060, 1300.000],
    ["met4", 1480.060, 1500.000],
    ["met4", 1480.060, 1700.000],
    ["met4", 1480.060, 1900.000],
    ["met4", 1480.060, 2100.000],
    ["met4", 1480.060, 500.000],
    ["met4", 1480.060, 700.000],
    ["met4", 1480.060, 900.000],
    ["met4", 1530.060, 1100.000],
    ["met4", 1530.060, 1300.000],
    ["met4", 1530.060, 1500.000],
    ["met4", 1530.060, 1700.000],
    ["met4", 1530.060, 1900.000],
    ["met4", 1530.060, 2100.000],
    ["met4", 1530.060, 2300.000],
    ["met4", 1530.060, 2500.000],
    ["met4", 1530.060, 500.000],
    ["met4", 1530.060, 700.000],
    ["met4", 1530.060, 900.000],
    ["met4", 1580.060, 1100.000],
    ["met4", 1580.060, 1300.000],
    ["met4", 1580.060, 1500.000],
    ["met4", 1580.060, 1700.000],
    ["met4", 1580.060, 1900.000],
    ["met4", 1580.060, 2100.000],
    ["met4", 1580.060, 2300.000],
    ["met4", 1580.060, 2500.000],
    ["met4", 1580.060, 500.000],
    ["met4", 1580.060, 700.000],
    ["met4", 1580.060, 900.000],
    ["met4", 1630.060, 1100.000],
    ["met4", 1630.060, 1300.000],
    ["met4", 1630.060, 1500.000],
    ["met4", 1630.060, 1700.000],
    ["met4", 1630.060, 1900.000],
    ["met4", 1630.060, 2100.000],
    ["met4", 1630.060, 2300.000],
    ["met4", 1630.060, 2500.000],
    ["met4", 1630.060, 500.000],
    ["met4", 1630.060, 700.000],
    ["met4", 1630.060, 900.000],
    ["met4", 1680.060, 1100.000],
    ["met4", 1680.060, 1300.000],
    ["met4", 1680.060, 1500.000],
    ["met4", 1680.060, 1700.000],
    ["met4", 1680.060, 1900.000],
    ["met4", 1680.060, 2100.000],
    ["met4", 1680.060, 2300.000],
    ["met4", 1680.060, 2500.000],
    ["met4", 1680.060, 500.000],
    ["met4", 1680.060, 700.000],
    ["met4", 1680.060, 900.000],
    ["met4", 1730.060, 1100.000],
    ["met4", 1730.060, 1300.000],
    ["met4", 1730.060, 1500.000],
    ["met4", 1730.060, 1700.000],
    ["met4", 1730.060, 1900.000],
    ["met4", 1730.060, 2100.000],
    ["met4", 1730.060, 2300.000],
    ["met4", 1730.060, 2500.000],
    ["met4", 1730.060, 500.000],
    ["met4", 1730.060, 700.000],
    ["met4", 1730.060, 900.000],
    ["met4", 1780.060, 1100.000],
    ["met4", 1780.060, 1300.000],
    ["met4", 1780.060, 1500.000],
    ["met4", 1780.060, 1700.000],
    ["met4", 1780.060, 1900.000],
    ["met4", 1780.060, 2100.000],
    ["met4", 1780.060, 2300.000],
    ["met4", 1780.060, 2500.000],
    ["met4", 1780.060, 500.000],
    ["met4", 1780.060, 700.000],
    ["met4", 1780.060, 900.000],
    ["met4", 180.060, 1100.000],
    ["met4", 180.060, 1300.000],
    ["met4", 180.060, 1500.000],
    ["met4", 180.060, 2100.000],
    ["met4", 180.060, 500.000],
    ["met4", 180.060, 700.000],
    ["met4", 180.060, 900.000],
    ["met4", 1830.060, 100.000],
    ["met4", 1830.060, 1100.000],
    ["met4", 1830.060, 1300.000],
    ["met4", 1830.060, 1500.000],
    ["met4", 1830.060, 300.000],
    ["met4", 1830.060, 500.000],
    ["met4", 1830.060, 700.000],
    ["met4", 1830.060, 900.000],
    ["met4", 1880.060, 100.000],
    ["met4", 1880.060, 1100.000],
    ["met4", 1880.060, 1300.000],
    ["met4", 1880.060, 1500.000],
    ["met4", 1880.060, 300.000],
    ["met4", 1880.060, 500.000],
    ["met4", 1880.060, 700.000],
    ["met4", 1880.060, 900.000],
    ["met4", 1930.060, 100.000],
    ["met4", 1930.060, 1100.000],
    ["met4", 1930.060, 1300.000],
    ["met4", 1930.060, 1500.000],
    ["met4", 1930.060, 300.000],
    ["met4", 1930.060, 500.000],
    ["met4", 1930.060, 700.000],
    ["met4", 1930.060, 900.000],
    ["met4", 1980.060, 100.000],
    ["met4", 1980.060, 1100.000],
    ["met4", 1980.060, 1300.000],
    ["met4", 1980.060, 1500.000],
    ["met4", 1980.060, 300.000],
    ["met4", 1980.060, 500.000],
    ["met4", 1980.060, 700.000],
    ["met4", 1980.060, 900.000],
    ["met4", 2030.060, 100.000],
    ["met4", 2030.060, 300.000],
    ["met4", 2030.060, 500.000],
    ["met4", 2030.060, 700.000],
    ["met4", 2030.060, 900.000],
    ["met4", 2080.060, 100.000],
    ["met4", 2080.060, 300.000],
    ["met4", 2080.060, 500.000],
    ["met4", 2080.060, 700.000],
    ["met4", 2080.060, 900.000],
    ["met4", 2130.060, 100.000],
    ["met4", 2130.060, 300.000],
    ["met4", 2130.060, 500.000],
    ["met4", 2130.060, 700.000],
    ["met4", 2130.060, 900.000],
    ["met4", 2180.060, 500.000],
    ["met4", 2180.060, 700.000],
    ["met4", 2180.060, 900.000],
    ["met4", 2230.060, 500.000],
    ["met4", 2230.060, 700.000],
    ["met4", 2230.060, 900.000],
    ["met4", 2280.060, 500.000],
    ["met4", 2280.060, 700.000],
    ["met4", 2280.060, 900.000],
    ["met4", 230.060, 1100.000],
    ["met4", 230.060, 1300.000],
    ["met4", 230.060, 1500.000],
    ["met4", 230.060, 2100.000],
    ["met4", 230.060, 500.000],
    ["met4", 230.060, 700.000],
    ["met4", 230.060, 900.000],
    ["met4", 2330.060, 500.000],
    ["met4", 2330.060, 700.000],
    ["met4", 2330.060, 900.000],
    ["met4", 2380.060, 500.000],
    ["met4", 2380.060, 700.000],
    ["met4", 2380.060, 900.000],
    ["met4", 2430.060, 500.000],
    ["met4", 2430.060, 700.000],
    ["met4", 2430.060, 900.000],
    ["met4", 2480.060, 1100.000],
    ["met4", 2480.060, 1300.000],
    ["met4", 2480.060, 1500.000],
    ["met4", 2480.060, 500.000],
    ["met4", 2480.060, 700.000],
    ["met4", 2480.060, 900.000],
    ["met4", 2530.060, 1500.000],
    ["met4", 2530.060, 500.000],
    ["met4", 2580.060, 1500.000],
    ["met4", 2580.060, 500.000],
    ["met4", 2630.060, 1500.000],
    ["met4", 2630.060, 500.000],
    ["met4", 2680.060, 100.000],
    ["met4", 2680.060, 1500.000],
    ["met4", 2680.060, 300.000],
    ["met4", 2680.060, 500.000],
    ["met4", 2730.060, 1500.000],
    ["met4", 2730.060, 500.000],
    ["met4", 2780.060, 1500.000],
    ["met4", 2780.060, 500.000],
    ["met4", 280.060, 1100.000],
    ["met4", 280.060, 1300.000],
    ["met4", 280.060, 1500.000],
    ["met4", 280.060, 2100.000],
    ["met4", 280.060, 500.000],
    ["met4", 280.060, 700.000],
    ["met4", 280.060, 900.000],
    ["met4", 2830.060, 1500.000],
    ["met4", 2830.060, 500.000],
    ["met4", 2880.060, 1500.000],
    ["met4", 2880.060, 500.000],
    ["met4", 2930.060, 1500.000],
    ["met4", 2930.060, 500.000],
    ["met4", 2980.060, 1500.000],
    ["met4", 2980.060, 500.000],
    ["met4", 30.060, 100.000],
    ["met4", 30.060, 1100.000],
    ["met4", 30.060, 1300.000],
    ["met4", 30.060, 1500.000],
    ["met4", 30.060, 1700.000],
    ["met4", 30.060, 1900.000],
    ["met4", 30.060, 2100.000],
    ["met4", 30.060, 2300.000],
    ["met4", 30.060, 2500.000],
    ["met4", 30.060, 300.000],
    ["met4", 30.060, 500.000],
    ["met4", 30.060, 700.000],
    ["met4", 30.060, 900.000],
    ["met4", 3030.060, 1500.000],
    ["met4", 3030.060, 500.000],
    ["met4", 3080.060, 1500.000],
    ["met4", 3080.060, 500.000],
    ["met4", 3130.060, 1500.000],
    ["met4", 3130.060, 500.000],
    ["met4", 3180.060, 1500.000],
    ["met4", 3180.060, 500.000],
    ["met4", 3230.060, 100.000],
    ["met4", 3230.060, 1100.000],
    ["met4", 3230.060, 1300.000],
    ["met4", 3230.060, 1500.000],
    ["met4", 3230.060, 300.000],
    ["met4", 3230.060, 500.000],
    ["met4", 3230.060, 700.000],
    ["met4", 3230.060, 900.000],
    ["met4", 330.060, 1100.000],
    ["met4", 330.060, 1300.000],
    ["met4", 330.060, 1500.000],
    ["met4", 330.060, 2100.000],
    ["met4", 330.060, 500.000],
    ["met4", 330.060, 700.000],
    ["met4", 330.060, 900.000],
    ["met4", 380.060, 1100.000],
    ["met4", 380.060, 1300.000],
    ["met4", 380.060, 1500.000],
    ["met4", 380.060, 2100.000],
    ["met4", 380.060, 500.000],
    ["met4", 380.060, 700.000],
    ["met4", 380.060, 900.000],
    ["met4", 430.060, 1100.000],
    ["met4", 430.060, 1300.000],
    ["met4", 430.060, 1500.000],
    ["met4", 430.060, 2100.000],
    ["met4", 430.060, 500.000],
    ["met4", 430.060, 700.000],
    ["met4", 430.060, 900.000],
    ["met4", 480.060, 1100.000],
    ["met4", 480.060, 1300.000],
    ["met4", 480.060, 1500.000],
    ["met4", 480.060, 2100.000],
    ["met4", 480.060, 500.000],
    ["met4", 480.060, 700.000],
    ["met4", 480.060, 900.000],
    ["met4", 530.060, 1100.000],
    ["met4", 530.060, 1300.000],
    ["met4", 530.060, 1500.000],
    ["met4", 530.060, 2100.000],
    ["met4", 530.060, 500.000],
    ["met4", 530.060, 700.000],
    ["met4", 530.060, 900.000],
    ["met4", 580.060, 1100.000],
    ["met4", 580.060, 1300.000],
    ["met4", 580.060, 1500.000],
    ["met4", 580.060, 1700.000],
    ["met4", 580.060, 1900.000],
    ["met4", 580.060, 2100.000],
    ["met4", 580.060, 500.000],
    ["met4", 580.060, 700.000],
    ["met4", 580.060, 900.000],
    ["met4", 630.060, 1100.000],
    ["met4", 630.060, 1300.000],
    ["met4", 630.060, 1500.000],
    ["met4", 630.060, 1700.000],
    ["met4", 630.060, 1900.000],
    ["met4", 630.060, 2100.000],
    ["met4", 630.060, 500.000],
    ["met4", 630.060, 700.000],
    ["met4", 630.060, 900.000],
    ["met4", 680.060, 1100.000],
    ["met4", 680.060, 1300.000],
    ["met4", 680.060, 1500.000],
    ["met4", 680.060, 1700.000],
    ["met4", 680.060, 1900.000],
    ["met4", 680.060, 2100.000],
    ["met4", 680.060, 500.000],
    ["met4", 680.060, 700.000],
    ["met4", 680.060, 900.000],
    ["met4", 730.060, 1100.000],
    ["met4", 730.060, 1300.000],
    ["met4", 730.060, 1500.000],
    ["met4", 730.060, 1700.000],
    ["met4", 730.060, 1900.000],
    ["met4", 730.060, 2100.000],
    ["met4", 730.060, 500.000],
    ["met4", 730.060, 700.000],
    ["met4", 730.060, 900.000],
    ["met4", 780.060, 100.000],
    ["met4", 780.060, 1100.000],
    ["met4", 780.060, 1300.000],
    ["met4", 780.060, 1500.000],
    ["met4", 780.060, 1700.000],
    ["met4", 780.060, 1900.000],
    ["met4", 780.060, 2100.000],
    ["met4", 780.060, 2300.000],
    ["met4", 780.060, 2500.000],
    ["met4", 780.060, 300.000],
    ["met4", 780.060, 500.000],
    ["met4", 780.060, 700.000],
    ["met4", 780.060, 900.000],
    ["met4", 80.060, 1100.000],
    ["met4", 80.060, 1300.000],
    ["met4", 80.060, 1500.000],
    ["met4", 80.060, 2100.000],
    ["met4", 80.060, 500.000],
    ["met4", 80.060, 700.000],
    ["met4", 80.060, 900.000],
    ["met4", 830.060, 1100.000],
    ["met4", 830.060, 1300.000],
    ["met4", 830.060, 1500.000],
    ["met4", 830.060, 2100.000],
    ["met4", 830.060, 500.000],
    ["met4", 830.060, 700.000],
    ["met4", 830.060, 900.000],
    ["met4", 880.060, 1100.000],
    ["met4", 880.060, 1300.000],
    ["met4", 880.060, 1500.000],
    ["met4", 880.060, 2100.000],
    ["met4", 880.060, 500.000],
    ["met4", 880.060, 700.000],
    ["met4", 880.060, 900.000],
    ["met4", 930.060, 1100.000],
    ["met4", 930.060, 1300.000],
    ["met4", 930.060, 1500.000],
    ["met4", 930.060, 2100.000],
    ["met4", 930.060, 500.000],
    ["met4", 930.060, 700.000],
    ["met4", 930.060, 900.000],
    ["met4", 980.060, 1100.000],
    ["met4", 980.060, 1300.000],
    ["met4", 980.060, 1500.000],
    ["met4", 980.060, 2100.000],
    ["met4", 980.060, 500.000],
    ["met4", 980.060, 700.000],
    ["met4", 980.060, 900.000],
]
