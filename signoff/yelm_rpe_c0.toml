include = "signoff/yelm_rpe_c0.limits.toml"
design = "design_c0.json"
patience = 3

# C0 is a new layout of its own RTL, so the netlist that the final one is compared
# with is the fresh synthesis of the C0 RTL, and there is no frozen start.
[files]
synth = "build/c0/flow/synth/yelm_rpe.v"
def = "build/c0/flow/final/yelm_rpe.def"
gds = "build/c0/flow/final/yelm_rpe.gds"

[[mode]]
name = "func"
sdc = ["constraints/yelm_rpe.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/yelm_rpe.sdc"]
vars = { MODE = "shift" }

# The macros' typical views come without their placeholder power, because the
# power and IR analysis adds the specification's power of each macro on top.
[[macro]]
name = "fakeram7_256x34"
lib = { typical = "build/macro_views/fakeram7_256x34.lib" }
model = ["macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/macro_views/fakeram_256x128.lib" }
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/macro_views/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/macro_views/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lib = { typical = "build/macro_views/fakeram7_256x32.lib" }
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/macro_views/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["u_timer.*"]
reason = "the 1 us tick toggle of the ref_clk domain, taken into clk by a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ref_rst_n"]
reason = "asynchronous reset inputs, asserted asynchronously and released through two-stage synchronizers"

[[allow]]
what = "constant_output"
names = ["host_cpl_data[58]", "host_cpl_data[59]", "host_cpl_data[60]", "host_cpl_data[61]",
         "host_cpl_data[62]", "host_cpl_data[63]"]
reason = "bits 63 to 58 of the completion word are reserved and read 0 (Yelm-RPE interface, Completion)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# planted faults of the acknowledgment match and of the allocator fix, each caught
# by the bench or by the late-acknowledgment run on the C0 RTL
[[fault]]
name = "copy_counted_again"
patch = "tests/faults/copy_counted_again.patch"
build = "make c0-rtl"
fails = "bench"

[[fault]]
name = "lap_unmatched"
patch = "tests/faults/lap_unmatched.patch"
build = "make c0-rtl"
command = "make late-acks-c0"
says = "regression: 0 passed, 1 failed"

[[fault]]
name = "event_decrements_twice"
patch = "tests/faults/event_decrements_twice.patch"
build = "make c0-rtl"
fails = "bench"

# This patch empties the B1 patch list in a make file, which leaves the patched
# RTL up to date for make, so the build remakes it unconditionally.
[[fault]]
name = "allocator_restored"
patch = "tests/faults/allocator_restored.patch"
build = "make -B c0-rtl"
command = "make late-acks-c0"
says = "regression: 0 passed, 1 failed"


# A gate enable of C0 that drops one load case: the free tags of the host ingress
# are no longer clocked by a release. The unit proof against B1 catches it.
[[fault]]
name = "c0_enable_drops_load"
patch = "tests/faults/c0_enable_drops_load.patch"
build = "make c0-rtl"
command = "make c0-proof-host_ingress"
says = "c0-proof rpe_host_ingress: FAIL"

# [power] below is written by scripts/power_sources.py from the final DEF; do not edit it by hand
[power]
sources.VDD = [["M7", 4.040, 5.000], ["M7", 4.040, 25.000], ["M7", 4.040, 45.000], ["M7", 4.040, 65.000], ["M7", 4.040, 85.000], ["M7", 4.040, 105.000], ["M7", 4.040, 125.000], ["M7", 4.040, 145.000], ["M7", 4.040, 165.000], ["M7", 4.040, 185.000], ["M7", 14.840, 5.000], ["M7", 14.840, 25.000], ["M7", 14.840, 45.000], ["M7", 14.840, 65.000], ["M7", 14.840, 85.000], ["M7", 14.840, 105.000], ["M7", 14.840, 125.000], ["M7", 14.840, 145.000], ["M7", 14.840, 165.000], ["M7", 14.840, 185.000], ["M7", 25.640, 5.000], ["M7", 25.640, 25.000], ["M7", 25.640, 45.000], ["M7", 25.640, 65.000], ["M7", 25.640, 85.000], ["M7", 25.640, 105.000], ["M7", 25.640, 125.000], ["M7", 25.640, 145.000], ["M7", 25.640, 165.000], ["M7", 25.640, 185.000], ["M7", 36.440, 5.000], ["M7", 36.440, 25.000], ["M7", 36.440, 45.000], ["M7", 36.440, 65.000], ["M7", 36.440, 85.000], ["M7", 36.440, 105.000], ["M7", 36.440, 125.000], ["M7", 36.440, 145.000], ["M7", 36.440, 165.000], ["M7", 36.440, 185.000], ["M7", 47.240, 5.000], ["M7", 47.240, 25.000], ["M7", 47.240, 45.000], ["M7", 47.240, 65.000], ["M7", 47.240, 85.000], ["M7", 47.240, 105.000], ["M7", 47.240, 125.000], ["M7", 47.240, 145.000], ["M7", 47.240, 165.000], ["M7", 47.240, 185.000], ["M7", 58.040, 5.000], ["M7", 58.040, 25.000], ["M7", 58.040, 45.000], ["M7", 58.040, 65.000], ["M7", 58.040, 85.000], ["M7", 58.040, 105.000], ["M7", 58.040, 125.000], ["M7", 58.040, 145.000], ["M7", 58.040, 165.000], ["M7", 58.040, 185.000], ["M7", 68.840, 5.000], ["M7", 68.840, 25.000], ["M7", 68.840, 45.000], ["M7", 68.840, 65.000], ["M7", 68.840, 85.000], ["M7", 68.840, 105.000], ["M7", 68.840, 125.000], ["M7", 68.840, 145.000], ["M7", 68.840, 165.000], ["M7", 68.840, 185.000], ["M7", 79.640, 5.000], ["M7", 79.640, 25.000], ["M7", 79.640, 45.000], ["M7", 79.640, 65.000], ["M7", 79.640, 85.000], ["M7", 79.640, 105.000], ["M7", 79.640, 125.000], ["M7", 79.640, 145.000], ["M7", 79.640, 165.000], ["M7", 79.640, 185.000], ["M7", 90.440, 5.000], ["M7", 90.440, 25.000], ["M7", 90.440, 45.000], ["M7", 90.440, 65.000], ["M7", 90.440, 85.000], ["M7", 90.440, 105.000], ["M7", 90.440, 125.000], ["M7", 90.440, 145.000], ["M7", 90.440, 165.000], ["M7", 90.440, 185.000], ["M7", 101.240, 5.000], ["M7", 101.240, 25.000], ["M7", 101.240, 45.000], ["M7", 101.240, 65.000], ["M7", 101.240, 85.000], ["M7", 101.240, 105.000], ["M7", 101.240, 125.000], ["M7", 101.240, 145.000], ["M7", 101.240, 165.000], ["M7", 101.240, 185.000], ["M7", 112.040, 5.000], ["M7", 112.040, 25.000], ["M7", 112.040, 45.000], ["M7", 112.040, 65.000], ["M7", 112.040, 85.000], ["M7", 112.040, 105.000], ["M7", 112.040, 125.000], ["M7", 112.040, 145.000], ["M7", 112.040, 165.000], ["M7", 112.040, 185.000], ["M7", 122.840, 5.000], ["M7", 122.840, 25.000], ["M7", 122.840, 45.000], ["M7", 122.840, 65.000], ["M7", 122.840, 85.000], ["M7", 122.840, 105.000], ["M7", 133.640, 5.000], ["M7", 133.640, 25.000], ["M7", 133.640, 45.000], ["M7", 133.640, 65.000], ["M7", 133.640, 85.000], ["M7", 133.640, 105.000], ["M7", 144.440, 5.000], ["M7", 144.440, 25.000], ["M7", 144.440, 45.000], ["M7", 144.440, 65.000], ["M7", 144.440, 85.000], ["M7", 144.440, 105.000], ["M7", 155.240, 5.000], ["M7", 155.240, 25.000], ["M7", 155.240, 45.000], ["M7", 155.240, 65.000], ["M7", 155.240, 85.000], ["M7", 155.240, 105.000], ["M7", 166.040, 5.000], ["M7", 166.040, 25.000], ["M7", 166.040, 45.000], ["M7", 166.040, 65.000], ["M7", 166.040, 85.000], ["M7", 166.040, 105.000], ["M7", 176.840, 5.000], ["M7", 176.840, 25.000], ["M7", 176.840, 45.000], ["M7", 176.840, 65.000], ["M7", 176.840, 85.000], ["M7", 176.840, 105.000], ["M7", 187.640, 5.000], ["M7", 187.640, 25.000], ["M7", 187.640, 45.000], ["M7", 187.640, 65.000], ["M7", 187.640, 85.000], ["M7", 187.640, 105.000]]
sources.VSS = [["M7", 3.080, 15.000], ["M7", 3.080, 35.000], ["M7", 3.080, 55.000], ["M7", 3.080, 75.000], ["M7", 3.080, 95.000], ["M7", 3.080, 115.000], ["M7", 3.080, 135.000], ["M7", 3.080, 155.000], ["M7", 3.080, 175.000], ["M7", 3.080, 195.000], ["M7", 13.880, 15.000], ["M7", 13.880, 35.000], ["M7", 13.880, 55.000], ["M7", 13.880, 75.000], ["M7", 13.880, 95.000], ["M7", 13.880, 115.000], ["M7", 13.880, 135.000], ["M7", 13.880, 155.000], ["M7", 13.880, 175.000], ["M7", 13.880, 195.000], ["M7", 24.680, 15.000], ["M7", 24.680, 35.000], ["M7", 24.680, 55.000], ["M7", 24.680, 75.000], ["M7", 24.680, 95.000], ["M7", 24.680, 115.000], ["M7", 24.680, 135.000], ["M7", 24.680, 155.000], ["M7", 24.680, 175.000], ["M7", 24.680, 195.000], ["M7", 35.480, 15.000], ["M7", 35.480, 35.000], ["M7", 35.480, 55.000], ["M7", 35.480, 75.000], ["M7", 35.480, 95.000], ["M7", 35.480, 115.000], ["M7", 35.480, 135.000], ["M7", 35.480, 155.000], ["M7", 35.480, 175.000], ["M7", 35.480, 195.000], ["M7", 46.280, 15.000], ["M7", 46.280, 35.000], ["M7", 46.280, 55.000], ["M7", 46.280, 75.000], ["M7", 46.280, 95.000], ["M7", 46.280, 115.000], ["M7", 46.280, 135.000], ["M7", 46.280, 155.000], ["M7", 46.280, 175.000], ["M7", 46.280, 195.000], ["M7", 57.080, 15.000], ["M7", 57.080, 35.000], ["M7", 57.080, 55.000], ["M7", 57.080, 75.000], ["M7", 57.080, 95.000], ["M7", 57.080, 115.000], ["M7", 57.080, 135.000], ["M7", 57.080, 155.000], ["M7", 57.080, 175.000], ["M7", 57.080, 195.000], ["M7", 67.880, 15.000], ["M7", 67.880, 35.000], ["M7", 67.880, 55.000], ["M7", 67.880, 75.000], ["M7", 67.880, 95.000], ["M7", 67.880, 115.000], ["M7", 67.880, 135.000], ["M7", 67.880, 155.000], ["M7", 67.880, 175.000], ["M7", 67.880, 195.000], ["M7", 78.680, 15.000], ["M7", 78.680, 35.000], ["M7", 78.680, 55.000], ["M7", 78.680, 75.000], ["M7", 78.680, 95.000], ["M7", 78.680, 115.000], ["M7", 78.680, 135.000], ["M7", 78.680, 155.000], ["M7", 78.680, 175.000], ["M7", 78.680, 195.000], ["M7", 89.480, 15.000], ["M7", 89.480, 35.000], ["M7", 89.480, 55.000], ["M7", 89.480, 75.000], ["M7", 89.480, 95.000], ["M7", 89.480, 115.000], ["M7", 89.480, 135.000], ["M7", 89.480, 155.000], ["M7", 89.480, 175.000], ["M7", 89.480, 195.000], ["M7", 100.280, 15.000], ["M7", 100.280, 35.000], ["M7", 100.280, 55.000], ["M7", 100.280, 75.000], ["M7", 100.280, 95.000], ["M7", 100.280, 115.000], ["M7", 100.280, 135.000], ["M7", 100.280, 155.000], ["M7", 100.280, 175.000], ["M7", 100.280, 195.000], ["M7", 111.080, 15.000], ["M7", 111.080, 35.000], ["M7", 111.080, 55.000], ["M7", 111.080, 75.000], ["M7", 111.080, 95.000], ["M7", 111.080, 115.000], ["M7", 111.080, 135.000], ["M7", 111.080, 155.000], ["M7", 111.080, 175.000], ["M7", 111.080, 195.000], ["M7", 121.880, 15.000], ["M7", 121.880, 35.000], ["M7", 121.880, 55.000], ["M7", 121.880, 75.000], ["M7", 121.880, 95.000], ["M7", 121.880, 115.000], ["M7", 132.680, 15.000], ["M7", 132.680, 35.000], ["M7", 132.680, 55.000], ["M7", 132.680, 75.000], ["M7", 132.680, 95.000], ["M7", 132.680, 115.000], ["M7", 143.480, 15.000], ["M7", 143.480, 35.000], ["M7", 143.480, 55.000], ["M7", 143.480, 75.000], ["M7", 143.480, 95.000], ["M7", 143.480, 115.000], ["M7", 154.280, 15.000], ["M7", 154.280, 35.000], ["M7", 154.280, 55.000], ["M7", 154.280, 75.000], ["M7", 154.280, 95.000], ["M7", 154.280, 115.000], ["M7", 165.080, 15.000], ["M7", 165.080, 35.000], ["M7", 165.080, 55.000], ["M7", 165.080, 75.000], ["M7", 165.080, 95.000], ["M7", 165.080, 115.000], ["M7", 175.880, 15.000], ["M7", 175.880, 35.000], ["M7", 175.880, 55.000], ["M7", 175.880, 75.000], ["M7", 175.880, 95.000], ["M7", 175.880, 115.000], ["M7", 186.680, 15.000], ["M7", 186.680, 35.000], ["M7", 186.680, 55.000], ["M7", 186.680, 75.000], ["M7", 186.680, 95.000], ["M7", 186.680, 115.000]]
