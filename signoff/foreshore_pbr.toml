# Foreshore-PBR sign-off configuration, as the implementation stands

include = "signoff/foreshore_pbr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/foreshore_pbr.v"
def = "build/flow/layout/final.def"
gds = "build/flow/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/foreshore_pbr_func.sdc", "constraints/foreshore_pbr_exceptions.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/foreshore_pbr_shift.sdc", "constraints/foreshore_pbr_exceptions.sdc"]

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
    ["met4", 1028.360, 1100.000],
    ["met4", 1028.360, 1300.000],
    ["met4", 1028.360, 1500.000],
    ["met4", 1028.360, 2100.000],
    ["met4", 1028.360, 500.000],
    ["met4", 1028.360, 700.000],
    ["met4", 1028.360, 900.000],
    ["met4", 1068.360, 1100.000],
    ["met4", 1068.360, 1300.000],
    ["met4", 1068.360, 1500.000],
    ["met4", 1068.360, 2100.000],
    ["met4", 1068.360, 500.000],
    ["met4", 1068.360, 700.000],
    ["met4", 1068.360, 900.000],
    ["met4", 108.360, 1100.000],
    ["met4", 108.360, 1300.000],
    ["met4", 108.360, 1500.000],
    ["met4", 108.360, 2100.000],
    ["met4", 108.360, 500.000],
    ["met4", 108.360, 700.000],
    ["met4", 108.360, 900.000],
    ["met4", 1108.360, 1100.000],
    ["met4", 1108.360, 1300.000],
    ["met4", 1108.360, 1500.000],
    ["met4", 1108.360, 2100.000],
    ["met4", 1108.360, 500.000],
    ["met4", 1108.360, 700.000],
    ["met4", 1108.360, 900.000],
    ["met4", 1148.360, 1100.000],
    ["met4", 1148.360, 1300.000],
    ["met4", 1148.360, 1500.000],
    ["met4", 1148.360, 2100.000],
    ["met4", 1148.360, 500.000],
    ["met4", 1148.360, 700.000],
    ["met4", 1148.360, 900.000],
    ["met4", 1188.360, 1100.000],
    ["met4", 1188.360, 1300.000],
    ["met4", 1188.360, 1500.000],
    ["met4", 1188.360, 2100.000],
    ["met4", 1188.360, 500.000],
    ["met4", 1188.360, 700.000],
    ["met4", 1188.360, 900.000],
    ["met4", 1228.360, 1100.000],
    ["met4", 1228.360, 1300.000],
    ["met4", 1228.360, 1500.000],
    ["met4", 1228.360, 2100.000],
    ["met4", 1228.360, 500.000],
    ["met4", 1228.360, 700.000],
    ["met4", 1228.360, 900.000],
    ["met4", 1268.360, 1100.000],
    ["met4", 1268.360, 1300.000],
    ["met4", 1268.360, 1500.000],
    ["met4", 1268.360, 2100.000],
    ["met4", 1268.360, 500.000],
    ["met4", 1268.360, 700.000],
    ["met4", 1268.360, 900.000],
    ["met4", 1308.360, 100.000],
    ["met4", 1308.360, 1100.000],
    ["met4", 1308.360, 1300.000],
    ["met4", 1308.360, 1500.000],
    ["met4", 1308.360, 1700.000],
    ["met4", 1308.360, 1900.000],
    ["met4", 1308.360, 2100.000],
    ["met4", 1308.360, 300.000],
    ["met4", 1308.360, 500.000],
    ["met4", 1308.360, 700.000],
    ["met4", 1308.360, 900.000],
    ["met4", 1348.360, 1100.000],
    ["met4", 1348.360, 1300.000],
    ["met4", 1348.360, 1500.000],
    ["met4", 1348.360, 1700.000],
    ["met4", 1348.360, 1900.000],
    ["met4", 1348.360, 2100.000],
    ["met4", 1348.360, 500.000],
    ["met4", 1348.360, 700.000],
    ["met4", 1348.360, 900.000],
    ["met4", 1388.360, 1100.000],
    ["met4", 1388.360, 1300.000],
    ["met4", 1388.360, 1500.000],
    ["met4", 1388.360, 1700.000],
    ["met4", 1388.360, 1900.000],
    ["met4", 1388.360, 2100.000],
    ["met4", 1388.360, 500.000],
    ["met4", 1388.360, 700.000],
    ["met4", 1388.360, 900.000],
    ["met4", 1428.360, 1100.000],
    ["met4", 1428.360, 1300.000],
    ["met4", 1428.360, 1500.000],
    ["met4", 1428.360, 1700.000],
    ["met4", 1428.360, 1900.000],
    ["met4", 1428.360, 2100.000],
    ["met4", 1428.360, 500.000],
    ["met4", 1428.360, 700.000],
    ["met4", 1428.360, 900.000],
    ["met4", 1468.360, 1100.000],
    ["met4", 1468.360, 1300.000],
    ["met4", 1468.360, 1500.000],
    ["met4", 1468.360, 1700.000],
    ["met4", 1468.360, 1900.000],
    ["met4", 1468.360, 2100.000],
    ["met4", 1468.360, 500.000],
    ["met4", 1468.360, 700.000],
    ["met4", 1468.360, 900.000],
    ["met4", 148.360, 1100.000],
    ["met4", 148.360, 1300.000],
    ["met4", 148.360, 1500.000],
    ["met4", 148.360, 2100.000],
    ["met4", 148.360, 500.000],
    ["met4", 148.360, 700.000],
    ["met4", 148.360, 900.000],
    ["met4", 1508.360, 1100.000],
    ["met4", 1508.360, 1300.000],
    ["met4", 1508.360, 1500.000],
    ["met4", 1508.360, 1700.000],
    ["met4", 1508.360, 1900.000],
    ["met4", 1508.360, 2100.000],
    ["met4", 1508.360, 2300.000],
    ["met4", 1508.360, 2500.000],
    ["met4", 1508.360, 500.000],
    ["met4", 1508.360, 700.000],
    ["met4", 1508.360, 900.000],
    ["met4", 1548.360, 1100.000],
    ["met4", 1548.360, 1300.000],
    ["met4", 1548.360, 1500.000],
    ["met4", 1548.360, 1700.000],
    ["met4", 1548.360, 1900.000],
    ["met4", 1548.360, 2100.000],
    ["met4", 1548.360, 2300.000],
    ["met4", 1548.360, 2500.000],
    ["met4", 1548.360, 500.000],
    ["met4", 1548.360, 700.000],
    ["met4", 1548.360, 900.000],
    ["met4", 1588.360, 1100.000],
    ["met4", 1588.360, 1300.000],
    ["met4", 1588.360, 1500.000],
    ["met4", 1588.360, 1700.000],
    ["met4", 1588.360, 1900.000],
    ["met4", 1588.360, 2100.000],
    ["met4", 1588.360, 2300.000],
    ["met4", 1588.360, 2500.000],
    ["met4", 1588.360, 500.000],
    ["met4", 1588.360, 700.000],
    ["met4", 1588.360, 900.000],
    ["met4", 1628.360, 1100.000],
    ["met4", 1628.360, 1300.000],
    ["met4", 1628.360, 1500.000],
    ["met4", 1628.360, 1700.000],
    ["met4", 1628.360, 1900.000],
    ["met4", 1628.360, 2100.000],
    ["met4", 1628.360, 2300.000],
    ["met4", 1628.360, 2500.000],
    ["met4", 1628.360, 500.000],
    ["met4", 1628.360, 700.000],
    ["met4", 1628.360, 900.000],
    ["met4", 1668.360, 1100.000],
    ["met4", 1668.360, 1300.000],
    ["met4", 1668.360, 1500.000],
    ["met4", 1668.360, 1700.000],
    ["met4", 1668.360, 1900.000],
    ["met4", 1668.360, 2100.000],
    ["met4", 1668.360, 2300.000],
    ["met4", 1668.360, 2500.000],
    ["met4", 1668.360, 500.000],
    ["met4", 1668.360, 700.000],
    ["met4", 1668.360, 900.000],
    ["met4", 1708.360, 1100.000],
    ["met4", 1708.360, 1300.000],
    ["met4", 1708.360, 1500.000],
    ["met4", 1708.360, 1700.000],
    ["met4", 1708.360, 1900.000],
    ["met4", 1708.360, 2100.000],
    ["met4", 1708.360, 2300.000],
    ["met4", 1708.360, 2500.000],
    ["met4", 1708.360, 500.000],
    ["met4", 1708.360, 700.000],
    ["met4", 1708.360, 900.000],
    ["met4", 1748.360, 1100.000],
    ["met4", 1748.360, 1300.000],
    ["met4", 1748.360, 1500.000],
    ["met4", 1748.360, 1700.000],
    ["met4", 1748.360, 1900.000],
    ["met4", 1748.360, 2100.000],
    ["met4", 1748.360, 2300.000],
    ["met4", 1748.360, 2500.000],
    ["met4", 1748.360, 500.000],
    ["met4", 1748.360, 700.000],
    ["met4", 1748.360, 900.000],
    ["met4", 1788.360, 1100.000],
    ["met4", 1788.360, 1300.000],
    ["met4", 1788.360, 1500.000],
    ["met4", 1788.360, 1700.000],
    ["met4", 1788.360, 1900.000],
    ["met4", 1788.360, 2100.000],
    ["met4", 1788.360, 2300.000],
    ["met4", 1788.360, 2500.000],
    ["met4", 1788.360, 500.000],
    ["met4", 1788.360, 700.000],
    ["met4", 1788.360, 900.000],
    ["met4", 1828.360, 100.000],
    ["met4", 1828.360, 1100.000],
    ["met4", 1828.360, 1300.000],
    ["met4", 1828.360, 1500.000],
    ["met4", 1828.360, 300.000],
    ["met4", 1828.360, 500.000],
    ["met4", 1828.360, 700.000],
    ["met4", 1828.360, 900.000],
    ["met4", 1868.360, 100.000],
    ["met4", 1868.360, 1100.000],
    ["met4", 1868.360, 1300.000],
    ["met4", 1868.360, 1500.000],
    ["met4", 1868.360, 300.000],
    ["met4", 1868.360, 500.000],
    ["met4", 1868.360, 700.000],
    ["met4", 1868.360, 900.000],
    ["met4", 188.360, 1100.000],
    ["met4", 188.360, 1300.000],
    ["met4", 188.360, 1500.000],
    ["met4", 188.360, 2100.000],
    ["met4", 188.360, 500.000],
    ["met4", 188.360, 700.000],
    ["met4", 188.360, 900.000],
    ["met4", 1908.360, 100.000],
    ["met4", 1908.360, 1100.000],
    ["met4", 1908.360, 1300.000],
    ["met4", 1908.360, 1500.000],
    ["met4", 1908.360, 300.000],
    ["met4", 1908.360, 500.000],
    ["met4", 1908.360, 700.000],
    ["met4", 1908.360, 900.000],
    ["met4", 1948.360, 100.000],
    ["met4", 1948.360, 1100.000],
    ["met4", 1948.360, 1300.000],
    ["met4", 1948.360, 1500.000],
    ["met4", 1948.360, 300.000],
    ["met4", 1948.360, 500.000],
    ["met4", 1948.360, 700.000],
    ["met4", 1948.360, 900.000],
    ["met4", 1988.360, 100.000],
    ["met4", 1988.360, 1100.000],
    ["met4", 1988.360, 1300.000],
    ["met4", 1988.360, 1500.000],
    ["met4", 1988.360, 300.000],
    ["met4", 1988.360, 500.000],
    ["met4", 1988.360, 700.000],
    ["met4", 1988.360, 900.000],
    ["met4", 2028.360, 100.000],
    ["met4", 2028.360, 300.000],
    ["met4", 2028.360, 500.000],
    ["met4", 2028.360, 700.000],
    ["met4", 2028.360, 900.000],
    ["met4", 2068.360, 100.000],
    ["met4", 2068.360, 300.000],
    ["met4", 2068.360, 500.000],
    ["met4", 2068.360, 700.000],
    ["met4", 2068.360, 900.000],
    ["met4", 2108.360, 100.000],
    ["met4", 2108.360, 300.000],
    ["met4", 2108.360, 500.000],
    ["met4", 2108.360, 700.000],
    ["met4", 2108.360, 900.000],
    ["met4", 2148.360, 100.000],
    ["met4", 2148.360, 300.000],
    ["met4", 2148.360, 500.000],
    ["met4", 2148.360, 700.000],
    ["met4", 2148.360, 900.000],
    ["met4", 2188.360, 500.000],
    ["met4", 2188.360, 700.000],
    ["met4", 2188.360, 900.000],
    ["met4", 2228.360, 500.000],
    ["met4", 2228.360, 700.000],
    ["met4", 2228.360, 900.000],
    ["met4", 2268.360, 500.000],
    ["met4", 2268.360, 700.000],
    ["met4", 2268.360, 900.000],
    ["met4", 228.360, 1100.000],
    ["met4", 228.360, 1300.000],
    ["met4", 228.360, 1500.000],
    ["met4", 228.360, 2100.000],
    ["met4", 228.360, 500.000],
    ["met4", 228.360, 700.000],
    ["met4", 228.360, 900.000],
    ["met4", 2308.360, 500.000],
    ["met4", 2308.360, 700.000],
    ["met4", 2308.360, 900.000],
    ["met4", 2348.360, 500.000],
    ["met4", 2348.360, 700.000],
    ["met4", 2348.360, 900.000],
    ["met4", 2388.360, 500.000],
    ["met4", 2388.360, 700.000],
    ["met4", 2388.360, 900.000],
    ["met4", 2428.360, 500.000],
    ["met4", 2428.360, 700.000],
    ["met4", 2428.360, 900.000],
    ["met4", 2468.360, 1100.000],
    ["met4", 2468.360, 1300.000],
    ["met4", 2468.360, 1500.000],
    ["met4", 2468.360, 500.000],
    ["met4", 2468.360, 700.000],
    ["met4", 2468.360, 900.000],
    ["met4", 2508.360, 1100.000],
    ["met4", 2508.360, 1300.000],
    ["met4", 2508.360, 1500.000],
    ["met4", 2508.360, 500.000],
    ["met4", 2508.360, 700.000],
    ["met4", 2508.360, 900.000],
    ["met4", 2548.360, 1500.000],
    ["met4", 2548.360, 500.000],
    ["met4", 2588.360, 1500.000],
    ["met4", 2588.360, 500.000],
    ["met4", 2628.360, 1500.000],
    ["met4", 2628.360, 500.000],
    ["met4", 2668.360, 100.000],
    ["met4", 2668.360, 1500.000],
    ["met4", 2668.360, 300.000],
    ["met4", 2668.360, 500.000],
    ["met4", 268.360, 1100.000],
    ["met4", 268.360, 1300.000],
    ["met4", 268.360, 1500.000],
    ["met4", 268.360, 2100.000],
    ["met4", 268.360, 500.000],
    ["met4", 268.360, 700.000],
    ["met4", 268.360, 900.000],
    ["met4", 2708.360, 100.000],
    ["met4", 2708.360, 1500.000],
    ["met4", 2708.360, 300.000],
    ["met4", 2708.360, 500.000],
    ["met4", 2748.360, 1500.000],
    ["met4", 2748.360, 500.000],
    ["met4", 2788.360, 1500.000],
    ["met4", 2788.360, 500.000],
    ["met4", 28.360, 100.000],
    ["met4", 28.360, 1100.000],
    ["met4", 28.360, 1300.000],
    ["met4", 28.360, 1500.000],
    ["met4", 28.360, 1700.000],
    ["met4", 28.360, 1900.000],
    ["met4", 28.360, 2100.000],
    ["met4", 28.360, 2300.000],
    ["met4", 28.360, 2500.000],
    ["met4", 28.360, 300.000],
    ["met4", 28.360, 500.000],
    ["met4", 28.360, 700.000],
    ["met4", 28.360, 900.000],
    ["met4", 2828.360, 1500.000],
    ["met4", 2828.360, 500.000],
    ["met4", 2868.360, 1500.000],
    ["met4", 2868.360, 500.000],
    ["met4", 2908.360, 1500.000],
    ["met4", 2908.360, 500.000],
    ["met4", 2948.360, 1500.000],
    ["met4", 2948.360, 500.000],
    ["met4", 2988.360, 1500.000],
    ["met4", 2988.360, 500.000],
    ["met4", 3028.360, 1500.000],
    ["met4", 3028.360, 500.000],
    ["met4", 3068.360, 1500.000],
    ["met4", 3068.360, 500.000],
    ["met4", 308.360, 1100.000],
    ["met4", 308.360, 1300.000],
    ["met4", 308.360, 1500.000],
    ["met4", 308.360, 2100.000],
    ["met4", 308.360, 500.000],
    ["met4", 308.360, 700.000],
    ["met4", 308.360, 900.000],
    ["met4", 3108.360, 1500.000],
    ["met4", 3108.360, 500.000],
    ["met4", 3148.360, 1500.000],
    ["met4", 3148.360, 500.000],
    ["met4", 3188.360, 1500.000],
    ["met4", 3188.360, 500.000],
    ["met4", 3228.360, 100.000],
    ["met4", 3228.360, 1100.000],
    ["met4", 3228.360, 1300.000],
    ["met4", 3228.360, 1500.000],
    ["met4", 3228.360, 300.000],
    ["met4", 3228.360, 500.000],
    ["met4", 3228.360, 700.000],
    ["met4", 3228.360, 900.000],
    ["met4", 348.360, 1100.000],
    ["met4", 348.360, 1300.000],
    ["met4", 348.360, 1500.000],
    ["met4", 348.360, 2100.000],
    ["met4", 348.360, 500.000],
    ["met4", 348.360, 700.000],
    ["met4", 348.360, 900.000],
    ["met4", 388.360, 1100.000],
    ["met4", 388.360, 1300.000],
    ["met4", 388.360, 1500.000],
    ["met4", 388.360, 2100.000],
    ["met4", 388.360, 500.000],
    ["met4", 388.360, 700.000],
    ["met4", 388.360, 900.000],
    ["met4", 428.360, 1100.000],
    ["met4", 428.360, 1300.000],
    ["met4", 428.360, 1500.000],
    ["met4", 428.360, 2100.000],
    ["met4", 428.360, 500.000],
    ["met4", 428.360, 700.000],
    ["met4", 428.360, 900.000],
    ["met4", 468.360, 1100.000],
    ["met4", 468.360, 1300.000],
    ["met4", 468.360, 1500.000],
    ["met4", 468.360, 2100.000],
    ["met4", 468.360, 500.000],
    ["met4", 468.360, 700.000],
    ["met4", 468.360, 900.000],
    ["met4", 508.360, 1100.000],
    ["met4", 508.360, 1300.000],
    ["met4", 508.360, 1500.000],
    ["met4", 508.360, 2100.000],
    ["met4", 508.360, 500.000],
    ["met4", 508.360, 700.000],
    ["met4", 508.360, 900.000],
    ["met4", 548.360, 1100.000],
    ["met4", 548.360, 1300.000],
    ["met4", 548.360, 1500.000],
    ["met4", 548.360, 1700.000],
    ["met4", 548.360, 1900.000],
    ["met4", 548.360, 2100.000],
    ["met4", 548.360, 500.000],
    ["met4", 548.360, 700.000],
    ["met4", 548.360, 900.000],
    ["met4", 588.360, 1100.000],
    ["met4", 588.360, 1300.000],
    ["met4", 588.360, 1500.000],
    ["met4", 588.360, 1700.000],
    ["met4", 588.360, 1900.000],
    ["met4", 588.360, 2100.000],
    ["met4", 588.360, 500.000],
    ["met4", 588.360, 700.000],
    ["met4", 588.360, 900.000],
    ["met4", 628.360, 1100.000],
    ["met4", 628.360, 1300.000],
    ["met4", 628.360, 1500.000],
    ["met4", 628.360, 1700.000],
    ["met4", 628.360, 1900.000],
    ["met4", 628.360, 2100.000],
    ["met4", 628.360, 500.000],
    ["met4", 628.360, 700.000],
    ["met4", 628.360, 900.000],
    ["met4", 668.360, 1100.000],
    ["met4", 668.360, 1300.000],
    ["met4", 668.360, 1500.000],
    ["met4", 668.360, 1700.000],
    ["met4", 668.360, 1900.000],
    ["met4", 668.360, 2100.000],
    ["met4", 668.360, 500.000],
    ["met4", 668.360, 700.000],
    ["met4", 668.360, 900.000],
    ["met4", 68.360, 1100.000],
    ["met4", 68.360, 1300.000],
    ["met4", 68.360, 1500.000],
    ["met4", 68.360, 2100.000],
    ["met4", 68.360, 500.000],
    ["met4", 68.360, 700.000],
    ["met4", 68.360, 900.000],
    ["met4", 708.360, 1100.000],
    ["met4", 708.360, 1300.000],
    ["met4", 708.360, 1500.000],
    ["met4", 708.360, 1700.000],
    ["met4", 708.360, 1900.000],
    ["met4", 708.360, 2100.000],
    ["met4", 708.360, 500.000],
    ["met4", 708.360, 700.000],
    ["met4", 708.360, 900.000],
    ["met4", 748.360, 100.000],
    ["met4", 748.360, 1100.000],
    ["met4", 748.360, 1300.000],
    ["met4", 748.360, 1500.000],
    ["met4", 748.360, 1700.000],
    ["met4", 748.360, 1900.000],
    ["met4", 748.360, 2100.000],
    ["met4", 748.360, 2300.000],
    ["met4", 748.360, 2500.000],
    ["met4", 748.360, 300.000],
    ["met4", 748.360, 500.000],
    ["met4", 748.360, 700.000],
    ["met4", 748.360, 900.000],
    ["met4", 788.360, 100.000],
    ["met4", 788.360, 1100.000],
    ["met4", 788.360, 1300.000],
    ["met4", 788.360, 1500.000],
    ["met4", 788.360, 1700.000],
    ["met4", 788.360, 1900.000],
    ["met4", 788.360, 2100.000],
    ["met4", 788.360, 2300.000],
    ["met4", 788.360, 2500.000],
    ["met4", 788.360, 300.000],
    ["met4", 788.360, 500.000],
    ["met4", 788.360, 700.000],
    ["met4", 788.360, 900.000],
    ["met4", 828.360, 1100.000],
    ["met4", 828.360, 1300.000],
    ["met4", 828.360, 1500.000],
    ["met4", 828.360, 2100.000],
    ["met4", 828.360, 500.000],
    ["met4", 828.360, 700.000],
    ["met4", 828.360, 900.000],
    ["met4", 868.360, 1100.000],
    ["met4", 868.360, 1300.000],
    ["met4", 868.360, 1500.000],
    ["met4", 868.360, 2100.000],
    ["met4", 868.360, 500.000],
    ["met4", 868.360, 700.000],
    ["met4", 868.360, 900.000],
    ["met4", 908.360, 1100.000],
    ["met4", 908.360, 1300.000],
    ["met4", 908.360, 1500.000],
    ["met4", 908.360, 2100.000],
    ["met4", 908.360, 500.000],
    ["met4", 908.360, 700.000],
    ["met4", 908.360, 900.000],
    ["met4", 948.360, 1100.000],
    ["met4", 948.360, 1300.000],
    ["met4", 948.360, 1500.000],
    ["met4", 948.360, 2100.000],
    ["met4", 948.360, 500.000],
    ["met4", 948.360, 700.000],
    ["met4", 948.360, 900.000],
    ["met4", 988.360, 1100.000],
    ["met4", 988.360, 1300.000],
    ["met4", 988.360, 1500.000],
    ["met4", 988.360, 2100.000],
    ["met4", 988.360, 500.000],
    ["met4", 988.360, 700.000],
    ["met4", 988.360, 900.000],
]
sources.VGND = [
    ["met4", 1025.060, 1100.000],
    ["met4", 1025.060, 1300.000],
    ["met4", 1025.060, 1500.000],
    ["met4", 1025.060, 2100.000],
    ["met4", 1025.060, 500.000],
    ["met4", 1025.060, 700.000],
    ["met4", 1025.060, 900.000],
    ["met4", 105.060, 1100.000],
    ["met4", 105.060, 1300.000],
    ["met4", 105.060, 1500.000],
    ["met4", 105.060, 2100.000],
    ["met4", 105.060, 500.000],
    ["met4", 105.060, 700.000],
    ["met4", 105.060, 900.000],
    ["met4", 1065.060, 1100.000],
    ["met4", 1065.060, 1300.000],
    ["met4", 1065.060, 1500.000],
    ["met4", 1065.060, 2100.000],
    ["met4", 1065.060, 500.000],
    ["met4", 1065.060, 700.000],
    ["met4", 1065.060, 900.000],
    ["met4", 1105.060, 1100.000],
    ["met4", 1105.060, 1300.000],
    ["met4", 1105.060, 1500.000],
    ["met4", 1105.060, 2100.000],
    ["met4", 1105.060, 500.000],
    ["met4", 1105.060, 700.000],
    ["met4", 1105.060, 900.000],
    ["met4", 1145.060, 1100.000],
    ["met4", 1145.060, 1300.000],
    ["met4", 1145.060, 1500.000],
    ["met4", 1145.060, 2100.000],
    ["met4", 1145.060, 500.000],
    ["met4", 1145.060, 700.000],
    ["met4", 1145.060, 900.000],
    ["met4", 1185.060, 1100.000],
    ["met4", 1185.060, 1300.000],
    ["met4", 1185.060, 1500.000],
    ["met4", 1185.060, 2100.000],
    ["met4", 1185.060, 500.000],
    ["met4", 1185.060, 700.000],
    ["met4", 1185.060, 900.000],
    ["met4", 1225.060, 1100.000],
    ["met4", 1225.060, 1300.000],
    ["met4", 1225.060, 1500.000],
    ["met4", 1225.060, 2100.000],
    ["met4", 1225.060, 500.000],
    ["met4", 1225.060, 700.000],
    ["met4", 1225.060, 900.000],
    ["met4", 1265.060, 1100.000],
    ["met4", 1265.060, 1300.000],
    ["met4", 1265.060, 1500.000],
    ["met4", 1265.060, 2100.000],
    ["met4", 1265.060, 500.000],
    ["met4", 1265.060, 700.000],
    ["met4", 1265.060, 900.000],
    ["met4", 1305.060, 100.000],
    ["met4", 1305.060, 1100.000],
    ["met4", 1305.060, 1300.000],
    ["met4", 1305.060, 1500.000],
    ["met4", 1305.060, 1700.000],
    ["met4", 1305.060, 1900.000],
    ["met4", 1305.060, 2100.000],
    ["met4", 1305.060, 300.000],
    ["met4", 1305.060, 500.000],
    ["met4", 1305.060, 700.000],
    ["met4", 1305.060, 900.000],
    ["met4", 1345.060, 1100.000],
    ["met4", 1345.060, 1300.000],
    ["met4", 1345.060, 1500.000],
    ["met4", 1345.060, 1700.000],
    ["met4", 1345.060, 1900.000],
    ["met4", 1345.060, 2100.000],
    ["met4", 1345.060, 500.000],
    ["met4", 1345.060, 700.000],
    ["met4", 1345.060, 900.000],
    ["met4", 1385.060, 1100.000],
    ["met4", 1385.060, 1300.000],
    ["met4", 1385.060, 1500.000],
    ["met4", 1385.060, 1700.000],
    ["met4", 1385.060, 1900.000],
    ["met4", 1385.060, 2100.000],
    ["met4", 1385.060, 500.000],
    ["met4", 1385.060, 700.000],
    ["met4", 1385.060, 900.000],
    ["met4", 1425.060, 1100.000],
    ["met4", 1425.060, 1300.000],
    ["met4", 1425.060, 1500.000],
    ["met4", 1425.060, 1700.000],
    ["met4", 1425.060, 1900.000],
    ["met4", 1425.060, 2100.000],
    ["met4", 1425.060, 500.000],
    ["met4", 1425.060, 700.000],
    ["met4", 1425.060, 900.000],
    ["met4", 145.060, 1100.000],
    ["met4", 145.060, 1300.000],
    ["met4", 145.060, 1500.000],
    ["met4", 145.060, 2100.000],
    ["met4", 145.060, 500.000],
    ["met4", 145.060, 700.000],
    ["met4", 145.060, 900.000],
    ["met4", 1465.060, 1100.000],
    ["met4", 1465.060, 1300.000],
    ["met4", 1465.060, 1500.000],
    ["met4", 1465.060, 1700.000],
    ["met4", 1465.060, 1900.000],
    ["met4", 1465.060, 2100.000],
    ["met4", 1465.060, 500.000],
    ["met4", 1465.060, 700.000],
    ["met4", 1465.060, 900.000],
    ["met4", 1505.060, 1100.000],
    ["met4", 1505.060, 1300.000],
    ["met4", 1505.060, 1500.000],
    ["met4", 1505.060, 1700.000],
    ["met4", 1505.060, 1900.000],
    ["met4", 1505.060, 2100.000],
    ["met4", 1505.060, 2300.000],
    ["met4", 1505.060, 2500.000],
    ["met4", 1505.060, 500.000],
    ["met4", 1505.060, 700.000],
    ["met4", 1505.060, 900.000],
    ["met4", 1545.060, 1100.000],
    ["met4", 1545.060, 1300.000],
    ["met4", 1545.060, 1500.000],
    ["met4", 1545.060, 1700.000],
    ["met4", 1545.060, 1900.000],
    ["met4", 1545.060, 2100.000],
    ["met4", 1545.060, 2300.000],
    ["met4", 1545.060, 2500.000],
    ["met4", 1545.060, 500.000],
    ["met4", 1545.060, 700.000],
    ["met4", 1545.060, 900.000],
    ["met4", 1585.060, 1100.000],
    ["met4", 1585.060, 1300.000],
    ["met4", 1585.060, 1500.000],
    ["met4", 1585.060, 1700.000],
    ["met4", 1585.060, 1900.000],
    ["met4", 1585.060, 2100.000],
    ["met4", 1585.060, 2300.000],
    ["met4", 1585.060, 2500.000],
    ["met4", 1585.060, 500.000],
    ["met4", 1585.060, 700.000],
    ["met4", 1585.060, 900.000],
    ["met4", 1625.060, 1100.000],
    ["met4", 1625.060, 1300.000],
    ["met4", 1625.060, 1500.000],
    ["met4", 1625.060, 1700.000],
    ["met4", 1625.060, 1900.000],
    ["met4", 1625.060, 2100.000],
    ["met4", 1625.060, 2300.000],
    ["met4", 1625.060, 2500.000],
    ["met4", 1625.060, 500.000],
    ["met4", 1625.060, 700.000],
    ["met4", 1625.060, 900.000],
    ["met4", 1665.060, 1100.000],
    ["met4", 1665.060, 1300.000],
    ["met4", 1665.060, 1500.000],
    ["met4", 1665.060, 1700.000],
    ["met4", 1665.060, 1900.000],
    ["met4", 1665.060, 2100.000],
    ["met4", 1665.060, 2300.000],
    ["met4", 1665.060, 2500.000],
    ["met4", 1665.060, 500.000],
    ["met4", 1665.060, 700.000],
    ["met4", 1665.060, 900.000],
    ["met4", 1705.060, 1100.000],
    ["met4", 1705.060, 1300.000],
    ["met4", 1705.060, 1500.000],
    ["met4", 1705.060, 1700.000],
    ["met4", 1705.060, 1900.000],
    ["met4", 1705.060, 2100.000],
    ["met4", 1705.060, 2300.000],
    ["met4", 1705.060, 2500.000],
    ["met4", 1705.060, 500.000],
    ["met4", 1705.060, 700.000],
    ["met4", 1705.060, 900.000],
    ["met4", 1745.060, 1100.000],
    ["met4", 1745.060, 1300.000],
    ["met4", 1745.060, 1500.000],
    ["met4", 1745.060, 1700.000],
    ["met4", 1745.060, 1900.000],
    ["met4", 1745.060, 2100.000],
    ["met4", 1745.060, 2300.000],
    ["met4", 1745.060, 2500.000],
    ["met4", 1745.060, 500.000],
    ["met4", 1745.060, 700.000],
    ["met4", 1745.060, 900.000],
    ["met4", 1785.060, 1100.000],
    ["met4", 1785.060, 1300.000],
    ["met4", 1785.060, 1500.000],
    ["met4", 1785.060, 1700.000],
    ["met4", 1785.060, 1900.000],
    ["met4", 1785.060, 2100.000],
    ["met4", 1785.060, 2300.000],
    ["met4", 1785.060, 2500.000],
    ["met4", 1785.060, 500.000],
    ["met4", 1785.060, 700.000],
    ["met4", 1785.060, 900.000],
    ["met4", 1825.060, 1100.000],
    ["met4", 1825.060, 1300.000],
    ["met4", 1825.060, 1500.000],
    ["met4", 1825.060, 500.000],
    ["met4", 1825.060, 700.000],
    ["met4", 1825.060, 900.000],
    ["met4", 185.060, 1100.000],
    ["met4", 185.060, 1300.000],
    ["met4", 185.060, 1500.000],
    ["met4", 185.060, 2100.000],
    ["met4", 185.060, 500.000],
    ["met4", 185.060, 700.000],
    ["met4", 185.060, 900.000],
    ["met4", 1865.060, 100.000],
    ["met4", 1865.060, 1100.000],
    ["met4", 1865.060, 1300.000],
    ["met4", 1865.060, 1500.000],
    ["met4", 1865.060, 300.000],
    ["met4", 1865.060, 500.000],
    ["met4", 1865.060, 700.000],
    ["met4", 1865.060, 900.000],
    ["met4", 1905.060, 100.000],
    ["met4", 1905.060, 1100.000],
    ["met4", 1905.060, 1300.000],
    ["met4", 1905.060, 1500.000],
    ["met4", 1905.060, 300.000],
    ["met4", 1905.060, 500.000],
    ["met4", 1905.060, 700.000],
    ["met4", 1905.060, 900.000],
    ["met4", 1945.060, 100.000],
    ["met4", 1945.060, 1100.000],
    ["met4", 1945.060, 1300.000],
    ["met4", 1945.060, 1500.000],
    ["met4", 1945.060, 300.000],
    ["met4", 1945.060, 500.000],
    ["met4", 1945.060, 700.000],
    ["met4", 1945.060, 900.000],
    ["met4", 1985.060, 100.000],
    ["met4", 1985.060, 1100.000],
    ["met4", 1985.060, 1300.000],
    ["met4", 1985.060, 1500.000],
    ["met4", 1985.060, 300.000],
    ["met4", 1985.060, 500.000],
    ["met4", 1985.060, 700.000],
    ["met4", 1985.060, 900.000],
    ["met4", 2025.060, 100.000],
    ["met4", 2025.060, 300.000],
    ["met4", 2025.060, 500.000],
    ["met4", 2025.060, 700.000],
    ["met4", 2025.060, 900.000],
    ["met4", 2065.060, 100.000],
    ["met4", 2065.060, 300.000],
    ["met4", 2065.060, 500.000],
    ["met4", 2065.060, 700.000],
    ["met4", 2065.060, 900.000],
    ["met4", 2105.060, 100.000],
    ["met4", 2105.060, 300.000],
    ["met4", 2105.060, 500.000],
    ["met4", 2105.060, 700.000],
    ["met4", 2105.060, 900.000],
    ["met4", 2145.060, 100.000],
    ["met4", 2145.060, 300.000],
    ["met4", 2145.060, 500.000],
    ["met4", 2145.060, 700.000],
    ["met4", 2145.060, 900.000],
    ["met4", 2185.060, 500.000],
    ["met4", 2185.060, 700.000],
    ["met4", 2185.060, 900.000],
    ["met4", 2225.060, 500.000],
    ["met4", 2225.060, 700.000],
    ["met4", 2225.060, 900.000],
    ["met4", 225.060, 1100.000],
    ["met4", 225.060, 1300.000],
    ["met4", 225.060, 1500.000],
    ["met4", 225.060, 2100.000],
    ["met4", 225.060, 500.000],
    ["met4", 225.060, 700.000],
    ["met4", 225.060, 900.000],
    ["met4", 2265.060, 500.000],
    ["met4", 2265.060, 700.000],
    ["met4", 2265.060, 900.000],
    ["met4", 2305.060, 500.000],
    ["met4", 2305.060, 700.000],
    ["met4", 2305.060, 900.000],
    ["met4", 2345.060, 500.000],
    ["met4", 2345.060, 700.000],
    ["met4", 2345.060, 900.000],
    ["met4", 2385.060, 500.000],
    ["met4", 2385.060, 700.000],
    ["met4", 2385.060, 900.000],
    ["met4", 2425.060, 500.000],
    ["met4", 2425.060, 700.000],
    ["met4", 2425.060, 900.000],
    ["met4", 2465.060, 1100.000],
    ["met4", 2465.060, 1300.000],
    ["met4", 2465.060, 1500.000],
    ["met4", 2465.060, 500.000],
    ["met4", 2465.060, 700.000],
    ["met4", 2465.060, 900.000],
    ["met4", 25.060, 100.000],
    ["met4", 25.060, 1100.000],
    ["met4", 25.060, 1300.000],
    ["met4", 25.060, 1500.000],
    ["met4", 25.060, 1700.000],
    ["met4", 25.060, 1900.000],
    ["met4", 25.060, 2100.000],
    ["met4", 25.060, 2300.000],
    ["met4", 25.060, 2500.000],
    ["met4", 25.060, 300.000],
    ["met4", 25.060, 500.000],
    ["met4", 25.060, 700.000],
    ["met4", 25.060, 900.000],
    ["met4", 2505.060, 1100.000],
    ["met4", 2505.060, 1300.000],
    ["met4", 2505.060, 1500.000],
    ["met4", 2505.060, 500.000],
    ["met4", 2505.060, 700.000],
    ["met4", 2505.060, 900.000],
    ["met4", 2545.060, 1500.000],
    ["met4", 2545.060, 500.000],
    ["met4", 2585.060, 1500.000],
    ["met4", 2585.060, 500.000],
    ["met4", 2625.060, 1500.000],
    ["met4", 2625.060, 500.000],
    ["met4", 265.060, 1100.000],
    ["met4", 265.060, 1300.000],
    ["met4", 265.060, 1500.000],
    ["met4", 265.060, 2100.000],
    ["met4", 265.060, 500.000],
    ["met4", 265.060, 700.000],
    ["met4", 265.060, 900.000],
    ["met4", 2665.060, 100.000],
    ["met4", 2665.060, 1500.000],
    ["met4", 2665.060, 300.000],
    ["met4", 2665.060, 500.000],
    ["met4", 2705.060, 100.000],
    ["met4", 2705.060, 1500.000],
    ["met4", 2705.060, 300.000],
    ["met4", 2705.060, 500.000],
    ["met4", 2745.060, 1500.000],
    ["met4", 2745.060, 500.000],
    ["met4", 2785.060, 1500.000],
    ["met4", 2785.060, 500.000],
    ["met4", 2825.060, 1500.000],
    ["met4", 2825.060, 500.000],
    ["met4", 2865.060, 1500.000],
    ["met4", 2865.060, 500.000],
    ["met4", 2905.060, 1500.000],
    ["met4", 2905.060, 500.000],
    ["met4", 2945.060, 1500.000],
    ["met4", 2945.060, 500.000],
    ["met4", 2985.060, 1500.000],
    ["met4", 2985.060, 500.000],
    ["met4", 3025.060, 1500.000],
    ["met4", 3025.060, 500.000],
    ["met4", 305.060, 1100.000],
    ["met4", 305.060, 1300.000],
    ["met4", 305.060, 1500.000],
    ["met4", 305.060, 2100.000],
    ["met4", 305.060, 500.000],
    ["met4", 305.060, 700.000],
    ["met4", 305.060, 900.000],
    ["met4", 3065.060, 1500.000],
    ["met4", 3065.060, 500.000],
    ["met4", 3105.060, 1500.000],
    ["met4", 3105.060, 500.000],
    ["met4", 3145.060, 1500.000],
    ["met4", 3145.060, 500.000],
    ["met4", 3185.060, 1500.000],
    ["met4", 3185.060, 500.000],
    ["met4", 3225.060, 100.000],
    ["met4", 3225.060, 1100.000],
    ["met4", 3225.060, 1300.000],
    ["met4", 3225.060, 1500.000],
    ["met4", 3225.060, 300.000],
    ["met4", 3225.060, 500.000],
    ["met4", 3225.060, 700.000],
    ["met4", 3225.060, 900.000],
    ["met4", 345.060, 1100.000],
    ["met4", 345.060, 1300.000],
    ["met4", 345.060, 1500.000],
    ["met4", 345.060, 2100.000],
    ["met4", 345.060, 500.000],
    ["met4", 345.060, 700.000],
    ["met4", 345.060, 900.000],
    ["met4", 385.060, 1100.000],
    ["met4", 385.060, 1300.000],
    ["met4", 385.060, 1500.000],
    ["met4", 385.060, 2100.000],
    ["met4", 385.060, 500.000],
    ["met4", 385.060, 700.000],
    ["met4", 385.060, 900.000],
    ["met4", 425.060, 1100.000],
    ["met4", 425.060, 1300.000],
    ["met4", 425.060, 1500.000],
    ["met4", 425.060, 2100.000],
    ["met4", 425.060, 500.000],
    ["met4", 425.060, 700.000],
    ["met4", 425.060, 900.000],
    ["met4", 465.060, 1100.000],
    ["met4", 465.060, 1300.000],
    ["met4", 465.060, 1500.000],
    ["met4", 465.060, 2100.000],
    ["met4", 465.060, 500.000],
    ["met4", 465.060, 700.000],
    ["met4", 465.060, 900.000],
    ["met4", 505.060, 1100.000],
    ["met4", 505.060, 1300.000],
    ["met4", 505.060, 1500.000],
    ["met4", 505.060, 2100.000],
    ["met4", 505.060, 500.000],
    ["met4", 505.060, 700.000],
    ["met4", 505.060, 900.000],
    ["met4", 545.060, 1100.000],
    ["met4", 545.060, 1300.000],
    ["met4", 545.060, 1500.000],
    ["met4", 545.060, 1700.000],
    ["met4", 545.060, 1900.000],
    ["met4", 545.060, 2100.000],
    ["met4", 545.060, 500.000],
    ["met4", 545.060, 700.000],
    ["met4", 545.060, 900.000],
    ["met4", 585.060, 1100.000],
    ["met4", 585.060, 1300.000],
    ["met4", 585.060, 1500.000],
    ["met4", 585.060, 1700.000],
    ["met4", 585.060, 1900.000],
    ["met4", 585.060, 2100.000],
    ["met4", 585.060, 500.000],
    ["met4", 585.060, 700.000],
    ["met4", 585.060, 900.000],
    ["met4", 625.060, 1100.000],
    ["met4", 625.060, 1300.000],
    ["met4", 625.060, 1500.000],
    ["met4", 625.060, 1700.000],
    ["met4", 625.060, 1900.000],
    ["met4", 625.060, 2100.000],
    ["met4", 625.060, 500.000],
    ["met4", 625.060, 700.000],
    ["met4", 625.060, 900.000],
    ["met4", 65.060, 1100.000],
    ["met4", 65.060, 1300.000],
    ["met4", 65.060, 1500.000],
    ["met4", 65.060, 2100.000],
    ["met4", 65.060, 500.000],
    ["met4", 65.060, 700.000],
    ["met4", 65.060, 900.000],
    ["met4", 665.060, 1100.000],
    ["met4", 665.060, 1300.000],
    ["met4", 665.060, 1500.000],
    ["met4", 665.060, 1700.000],
    ["met4", 665.060, 1900.000],
    ["met4", 665.060, 2100.000],
    ["met4", 665.060, 500.000],
    ["met4", 665.060, 700.000],
    ["met4", 665.060, 900.000],
    ["met4", 705.060, 1100.000],
    ["met4", 705.060, 1300.000],
    ["met4", 705.060, 1500.000],
    ["met4", 705.060, 1700.000],
    ["met4", 705.060, 1900.000],
    ["met4", 705.060, 2100.000],
    ["met4", 705.060, 500.000],
    ["met4", 705.060, 700.000],
    ["met4", 705.060, 900.000],
    ["met4", 745.060, 1100.000],
    ["met4", 745.060, 1300.000],
    ["met4", 745.060, 1500.000],
    ["met4", 745.060, 1700.000],
    ["met4", 745.060, 1900.000],
    ["met4", 745.060, 2100.000],
    ["met4", 745.060, 500.000],
    ["met4", 745.060, 700.000],
    ["met4", 745.060, 900.000],
    ["met4", 785.060, 100.000],
    ["met4", 785.060, 1100.000],
    ["met4", 785.060, 1300.000],
    ["met4", 785.060, 1500.000],
    ["met4", 785.060, 1700.000],
    ["met4", 785.060, 1900.000],
    ["met4", 785.060, 2100.000],
    ["met4", 785.060, 2300.000],
    ["met4", 785.060, 2500.000],
    ["met4", 785.060, 300.000],
    ["met4", 785.060, 500.000],
    ["met4", 785.060, 700.000],
    ["met4", 785.060, 900.000],
    ["met4", 825.060, 1100.000],
    ["met4", 825.060, 1300.000],
    ["met4", 825.060, 1500.000],
    ["met4", 825.060, 2100.000],
    ["met4", 825.060, 500.000],
    ["met4", 825.060, 700.000],
    ["met4", 825.060, 900.000],
    ["met4", 865.060, 1100.000],
    ["met4", 865.060, 1300.000],
    ["met4", 865.060, 1500.000],
    ["met4", 865.060, 2100.000],
    ["met4", 865.060, 500.000],
    ["met4", 865.060, 700.000],
    ["met4", 865.060, 900.000],
    ["met4", 905.060, 1100.000],
    ["met4", 905.060, 1300.000],
    ["met4", 905.060, 1500.000],
    ["met4", 905.060, 2100.000],
    ["met4", 905.060, 500.000],
    ["met4", 905.060, 700.000],
    ["met4", 905.060, 900.000],
    ["met4", 945.060, 1100.000],
    ["met4", 945.060, 1300.000],
    ["met4", 945.060, 1500.000],
    ["met4", 945.060, 2100.000],
    ["met4", 945.060, 500.000],
    ["met4", 945.060, 700.000],
    ["met4", 945.060, 900.000],
    ["met4", 985.060, 1100.000],
    ["met4", 985.060, 1300.000],
    ["met4", 985.060, 1500.000],
    ["met4", 985.060, 2100.000],
    ["met4", 985.060, 500.000],
    ["met4", 985.060, 700.000],
    ["met4", 985.060, 900.000],
]
