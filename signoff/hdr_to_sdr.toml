include = "signoff/hdr_to_sdr.limits.toml"
design = "design.json"
patience = 4

# cfg_clk is clk divided by two outside the block, with edges at fixed places
related_clocks = [["clk", "cfg_clk"]]

# the flow's WORK_HOME; another run's folder is given with -D work=FOLDER
[vars]
work = "build/hdr_to_sdr"

[files]
synth = "$work/results/asap7/hdr_to_sdr/base/1_2_yosys.v"
odb = "$work/results/asap7/hdr_to_sdr/base/6_final.odb"
gds = "$work/results/asap7/hdr_to_sdr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# own models with plain overwrite; the kit's OR a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched on the database after global placement"

[[allow]]
what = "constant_output"
names = ["m_pix_tdata[31]", "m_pix_tdata[30]"]
reason = "the two top bits of the output word pad three 10-bit components and are zero by the interface"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so the low bit of each response is zero by the interface"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on scan hops out of a clock gate's tree, transparent while the launch clock is low, so that such a hop holds for half a cycle whatever the skew between the two subtrees"

# The bench with monitors bound in: every memory clock pin is watched for an edge while its enable is low,
# since a gate held open shows only in power, and scan_out, which the bench does not look at, must be low in
# every cycle of the RTL. The case counter_reset, written by model/make_cases.py like the bench's cases, runs
# here because the bench has its twelve runs.
[[extra_bench]]
top = "hdr_to_sdr_tb"
files = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv", "tb/models/fakeregfile_128x64.sv", "tb/hdr_to_sdr_tb.sv", "tb/memory_clock_monitor.sv", "tb/scan_out_monitor.sv"]
plusargs = ["+case=workload", "+case=stalls +stall=long", "+case=counter_reset"]
timescale = "1ns/1ps"
