include = "signoff/fdb_top.limits.toml"
design = "designs/fdb_top.json"

[files]
synth = "build/fdb_top/synth.v"
odb = "build/fdb_top/final.odb"
gds = "build/fdb_top/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fdb_replica"
lef = "build/fdb_replica/fdb_replica.lef"
gds = "build/fdb_replica/final.gds"
lib = { slow = "build/fdb_replica/fdb_replica_ss.lib", fast = "build/fdb_replica/fdb_replica_ff.lib" }

[[macro]]
name = "fdb_central"
lef = "build/fdb_central/fdb_central.lef"
gds = "build/fdb_central/final.gds"
lib = { slow = "build/fdb_central/fdb_central_ss.lib", fast = "build/fdb_central/fdb_central_ff.lib" }
