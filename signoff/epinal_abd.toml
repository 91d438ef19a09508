include = "signoff/epinal_abd.limits.toml"
design = "design.json"

[files]
synth = "build/epinal_abd/synth.v"
def = "build/epinal_abd/finish.def"
gds = "build/epinal_abd/epinal_abd.gds"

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
