include = ["signoff/epinal_abd.limits.toml", "signoff/epinal_abd.power.toml"]
design = "eco/design.json"

name = "epinal_abd_eco"

# release 2.1: the sector lock in effect in STATUS, a metal-only ECO on the routed database of release 2.0

[files]
synth = "build/epinal_abd_eco/synth.v"
def = "build/epinal_abd_eco/finish.def"
gds = "build/epinal_abd_eco/epinal_abd.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# one SDC, switched by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/epinal_abd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epinal_abd.sdc"]

# scan ports are idle in the functional mode and get a quarter period of budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the register file grants every access whatever its protection type"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[3]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "reserved bits of the register map: no register has a writable bit in byte lane 3 or in bits 15:14 and 23:22"

# crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.config_acknowledge", "u_registers.config_request", "u_registers.status_acknowledge", "u_registers.status_request"]
reason = "four-phase request and acknowledge levels of the configuration and status handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_registers.core_running"]
reason = "a level that rises one cycle after the core reset ends; the register side sees it through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.transfer_word"]
to = ["u_registers.config_color", "u_registers.config_enable", "u_registers.config_limit", "u_registers.config_lock", "u_registers.config_threshold"]
reason = "configuration word held stable by the register side while the synchronized request is high; the core copies it only then"

# The spare flops that carry LOCKED keep their names: spare_g8_flop_1, spare_g2_flop_0 and spare_g8_flop_0 are
# status_word bits 34 to 36, and spare_g1_flop_1, spare_g4_flop_0 and spare_g1_flop_0 status_snapshot bits 34 to
# 36 (make eco_frozen_list holds this list to the ECO's map).
[[crossing]]
scheme = "qualified"
from = ["u_registers.status_word", "spare_g8_flop_1", "spare_g2_flop_0", "spare_g8_flop_0"]
to = ["u_registers.status_snapshot", "spare_g1_flop_1", "spare_g4_flop_0", "spare_g1_flop_0"]
reason = "status word held stable by the core while the synchronized status request is high; the register side copies it only then"

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.released", "u_core_reset.stage"]
modes = ["func"]
reason = "core reset, asserted at any time, released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.released", "u_apb_reset.stage"]
modes = ["func"]
reason = "APB reset, asserted at any time, released through its own two-stage synchronizer"

# the ECO against release 2.0's routed layout
[frozen]
start = "build/epinal_abd/finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = [
    "spare_g1_flop_1", "spare_g4_flop_0", "spare_g1_flop_0", "spare_g8_flop_1", "spare_g2_flop_0", "spare_g8_flop_0",
    "spare_g8_buf_0",
]
reason = "release 2.1 is made in the metal layers of release 2.0 with its spare cells: the spare flops that the change takes join the clock tree as its new registers, and one spare buffer joins it as the driver of a second leaf beside a full one"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change rewires 81 nets. The router also moved four neighbouring nets, one of them a pclk leaf, in the
# round that set the spares (eco-4), so the ceiling is those nets and these four.
[[goal]]
figure = "nets_rerouted"
max = 85
