include = "signoff/fdb_replica.limits.toml"
design = "designs/fdb_replica.json"

[files]
synth = "build/fdb_replica/synth.v"
odb = "build/fdb_replica/final.odb"
gds = "build/fdb_replica/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
