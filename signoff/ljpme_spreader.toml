include = "signoff/ljpme_spreader.limits.toml"
design = "designs/ljpme_spreader.json"
related_clocks = [["core_clk", "axi_clk"]]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
