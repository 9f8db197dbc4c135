include = "signoff/fdb_central.limits.toml"
design = "designs/fdb_central.json"

[files]
synth = "build/fdb_central/synth.v"
odb = "build/fdb_central/final.odb"
gds = "build/fdb_central/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
