include = "signoff/tsb.limits.toml"
design = "designs/tsb.json"

[[mode]]
name = "func"
sdc = ["constraints/tsb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsb.shift.sdc"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1778]
output_ns = [0.0, 0.1778]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]
