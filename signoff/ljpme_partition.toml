include = "signoff/ljpme_partition.limits.toml"
design = "designs/ljpme_partition.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
