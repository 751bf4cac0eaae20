# Sign-off settings that revisions A0 and B0 share

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dba_sched.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dba_sched.sdc"]

# Clocks, resets and scan ports, which the specification's port budgets do not name
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Shift: the tester gets 40% of the 10 ns period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req", "u_regs_core.ack"]
reason = "four-phase request and acknowledge of a register access, two flops each way"

[[crossing]]
scheme = "qualified"
from = ["u_regs.req_addr", "u_regs.req_write", "u_regs.req_wdata", "u_regs.req_strb", "u_regs_core.ack_rdata", "u_regs_core.ack_err"]
reason = "held from before the request until after the acknowledge, and captured through clock gates enabled from the synchronized levels"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches eight chains"

# Feed points: the chip's bumps, VDD and VSS each on a 50 um grid, the two
# grids offset by 25 um in x and y. Each bump is a 16 um pad joined to the
# M9 straps of its net under it, given as points on every such strap 4 um
# either side of the pad's centre, where they lie on the die.
[power]
sources.VDD = [
  # bump at (25, 25)
  ["M9", 17.46, 21], ["M9", 17.46, 29], ["M9", 18.66, 21], ["M9", 18.66, 29], ["M9", 19.86, 21], ["M9", 19.86, 29],
  ["M9", 21.06, 21], ["M9", 21.06, 29], ["M9", 22.26, 21], ["M9", 22.26, 29], ["M9", 23.46, 21], ["M9", 23.46, 29],
  ["M9", 24.66, 21], ["M9", 24.66, 29], ["M9", 25.86, 21], ["M9", 25.86, 29], ["M9", 27.06, 21], ["M9", 27.06, 29],
  ["M9", 28.26, 21], ["M9", 28.26, 29], ["M9", 29.46, 21], ["M9", 29.46, 29], ["M9", 30.66, 21], ["M9", 30.66, 29],
  ["M9", 31.86, 21], ["M9", 31.86, 29],
  # bump at (75, 25)
  ["M9", 67.86, 21], ["M9", 67.86, 29], ["M9", 69.06, 21], ["M9", 69.06, 29], ["M9", 70.26, 21], ["M9", 70.26, 29],
  ["M9", 71.46, 21], ["M9", 71.46, 29], ["M9", 72.66, 21], ["M9", 72.66, 29], ["M9", 73.86, 21], ["M9", 73.86, 29],
  ["M9", 75.06, 21], ["M9", 75.06, 29], ["M9", 76.26, 21], ["M9", 76.26, 29], ["M9", 77.46, 21], ["M9", 77.46, 29],
  ["M9", 78.66, 21], ["M9", 78.66, 29], ["M9", 79.86, 21], ["M9", 79.86, 29], ["M9", 81.06, 21], ["M9", 81.06, 29],
  ["M9", 82.26, 21], ["M9", 82.26, 29],
  # bump at (125, 25)
  ["M9", 117.06, 21], ["M9", 117.06, 29], ["M9", 118.26, 21], ["M9", 118.26, 29], ["M9", 119.46, 21], ["M9", 119.46, 29],
  ["M9", 120.66, 21], ["M9", 120.66, 29], ["M9", 121.86, 21], ["M9", 121.86, 29], ["M9", 123.06, 21], ["M9", 123.06, 29],
  ["M9", 124.26, 21], ["M9", 124.26, 29], ["M9", 125.46, 21], ["M9", 125.46, 29], ["M9", 126.66, 21], ["M9", 126.66, 29],
  ["M9", 127.86, 21], ["M9", 127.86, 29], ["M9", 129.06, 21], ["M9", 129.06, 29], ["M9", 130.26, 21], ["M9", 130.26, 29],
  ["M9", 131.46, 21], ["M9", 131.46, 29], ["M9", 132.66, 21], ["M9", 132.66, 29],
  # bump at (175, 25)
  ["M9", 167.46, 21], ["M9", 167.46, 29], ["M9", 168.66, 21], ["M9", 168.66, 29], ["M9", 169.86, 21], ["M9", 169.86, 29],
  ["M9", 171.06, 21], ["M9", 171.06, 29], ["M9", 172.26, 21], ["M9", 172.26, 29], ["M9", 173.46, 21], ["M9", 173.46, 29],
  ["M9", 174.66, 21], ["M9", 174.66, 29], ["M9", 175.86, 21], ["M9", 175.86, 29], ["M9", 177.06, 21], ["M9", 177.06, 29],
  ["M9", 178.26, 21], ["M9", 178.26, 29], ["M9", 179.46, 21], ["M9", 179.46, 29], ["M9", 180.66, 21], ["M9", 180.66, 29],
  ["M9", 181.86, 21], ["M9", 181.86, 29],
  # bump at (25, 75)
  ["M9", 17.46, 71], ["M9", 17.46, 79], ["M9", 18.66, 71], ["M9", 18.66, 79], ["M9", 19.86, 71], ["M9", 19.86, 79],
  ["M9", 21.06, 71], ["M9", 21.06, 79], ["M9", 22.26, 71], ["M9", 22.26, 79], ["M9", 23.46, 71], ["M9", 23.46, 79],
  ["M9", 24.66, 71], ["M9", 24.66, 79], ["M9", 25.86, 71], ["M9", 25.86, 79], ["M9", 27.06, 71], ["M9", 27.06, 79],
  ["M9", 28.26, 71], ["M9", 28.26, 79], ["M9", 29.46, 71], ["M9", 29.46, 79], ["M9", 30.66, 71], ["M9", 30.66, 79],
  ["M9", 31.86, 71], ["M9", 31.86, 79],
  # bump at (75, 75)
  ["M9", 67.86, 71], ["M9", 67.86, 79], ["M9", 69.06, 71], ["M9", 69.06, 79], ["M9", 70.26, 71], ["M9", 70.26, 79],
  ["M9", 71.46, 71], ["M9", 71.46, 79], ["M9", 72.66, 71], ["M9", 72.66, 79], ["M9", 73.86, 71], ["M9", 73.86, 79],
  ["M9", 75.06, 71], ["M9", 75.06, 79], ["M9", 76.26, 71], ["M9", 76.26, 79], ["M9", 77.46, 71], ["M9", 77.46, 79],
  ["M9", 78.66, 71], ["M9", 78.66, 79], ["M9", 79.86, 71], ["M9", 79.86, 79], ["M9", 81.06, 71], ["M9", 81.06, 79],
  ["M9", 82.26, 71], ["M9", 82.26, 79],
  # bump at (125, 75)
  ["M9", 117.06, 71], ["M9", 117.06, 79], ["M9", 118.26, 71], ["M9", 118.26, 79], ["M9", 119.46, 71], ["M9", 119.46, 79],
  ["M9", 120.66, 71], ["M9", 120.66, 79], ["M9", 121.86, 71], ["M9", 121.86, 79], ["M9", 123.06, 71], ["M9", 123.06, 79],
  ["M9", 124.26, 71], ["M9", 124.26, 79], ["M9", 125.46, 71], ["M9", 125.46, 79], ["M9", 126.66, 71], ["M9", 126.66, 79],
  ["M9", 127.86, 71], ["M9", 127.86, 79], ["M9", 129.06, 71], ["M9", 129.06, 79], ["M9", 130.26, 71], ["M9", 130.26, 79],
  ["M9", 131.46, 71], ["M9", 131.46, 79], ["M9", 132.66, 71], ["M9", 132.66, 79],
  # bump at (175, 75)
  ["M9", 167.46, 71], ["M9", 167.46, 79], ["M9", 168.66, 71], ["M9", 168.66, 79], ["M9", 169.86, 71], ["M9", 169.86, 79],
  ["M9", 171.06, 71], ["M9", 171.06, 79], ["M9", 172.26, 71], ["M9", 172.26, 79], ["M9", 173.46, 71], ["M9", 173.46, 79],
  ["M9", 174.66, 71], ["M9", 174.66, 79], ["M9", 175.86, 71], ["M9", 175.86, 79], ["M9", 177.06, 71], ["M9", 177.06, 79],
  ["M9", 178.26, 71], ["M9", 178.26, 79], ["M9", 179.46, 71], ["M9", 179.46, 79], ["M9", 180.66, 71], ["M9", 180.66, 79],
  ["M9", 181.86, 71], ["M9", 181.86, 79],
  # bump at (25, 125)
  ["M9", 17.46, 121], ["M9", 18.66, 121], ["M9", 19.86, 121], ["M9", 21.06, 121], ["M9", 22.26, 121], ["M9", 23.46, 121],
  ["M9", 24.66, 121], ["M9", 25.86, 121], ["M9", 27.06, 121], ["M9", 28.26, 121], ["M9", 29.46, 121], ["M9", 30.66, 121],
  ["M9", 31.86, 121],
  # bump at (75, 125)
  ["M9", 67.86, 121], ["M9", 69.06, 121], ["M9", 70.26, 121], ["M9", 71.46, 121], ["M9", 72.66, 121], ["M9", 73.86, 121],
  ["M9", 75.06, 121], ["M9", 76.26, 121], ["M9", 77.46, 121], ["M9", 78.66, 121], ["M9", 79.86, 121], ["M9", 81.06, 121],
  ["M9", 82.26, 121],
  # bump at (125, 125)
  ["M9", 117.06, 121], ["M9", 118.26, 121], ["M9", 119.46, 121], ["M9", 120.66, 121], ["M9", 121.86, 121], ["M9", 123.06, 121],
  ["M9", 124.26, 121], ["M9", 125.46, 121], ["M9", 126.66, 121], ["M9", 127.86, 121], ["M9", 129.06, 121], ["M9", 130.26, 121],
  ["M9", 131.46, 121], ["M9", 132.66, 121],
  # bump at (175, 125)
  ["M9", 167.46, 121], ["M9", 168.66, 121], ["M9", 169.86, 121], ["M9", 171.06, 121], ["M9", 172.26, 121], ["M9", 173.46, 121],
  ["M9", 174.66, 121], ["M9", 175.86, 121], ["M9", 177.06, 121], ["M9", 178.26, 121], ["M9", 179.46, 121], ["M9", 180.66, 121],
  ["M9", 181.86, 121],
]
sources.VSS = [
  # bump at (0, 0)
  ["M9", 2.46, 4], ["M9", 3.66, 4], ["M9", 4.86, 4], ["M9", 6.06, 4], ["M9", 7.26, 4],
  # bump at (50, 0)
  ["M9", 42.06, 4], ["M9", 43.26, 4], ["M9", 44.46, 4], ["M9", 45.66, 4], ["M9", 46.86, 4], ["M9", 48.06, 4],
  ["M9", 49.26, 4], ["M9", 50.46, 4], ["M9", 51.66, 4], ["M9", 52.86, 4], ["M9", 54.06, 4], ["M9", 55.26, 4],
  ["M9", 56.46, 4], ["M9", 57.66, 4],
  # bump at (100, 0)
  ["M9", 92.46, 4], ["M9", 93.66, 4], ["M9", 94.86, 4], ["M9", 96.06, 4], ["M9", 97.26, 4], ["M9", 98.46, 4],
  ["M9", 99.66, 4], ["M9", 100.86, 4], ["M9", 102.06, 4], ["M9", 103.26, 4], ["M9", 104.46, 4], ["M9", 105.66, 4],
  ["M9", 106.86, 4],
  # bump at (150, 0)
  ["M9", 142.86, 4], ["M9", 144.06, 4], ["M9", 145.26, 4], ["M9", 146.46, 4], ["M9", 147.66, 4], ["M9", 148.86, 4],
  ["M9", 150.06, 4], ["M9", 151.26, 4], ["M9", 152.46, 4], ["M9", 153.66, 4], ["M9", 154.86, 4], ["M9", 156.06, 4],
  ["M9", 157.26, 4],
  # bump at (200, 0)
  ["M9", 192.06, 4], ["M9", 193.26, 4], ["M9", 194.46, 4], ["M9", 195.66, 4], ["M9", 196.86, 4], ["M9", 198.06, 4],
  # bump at (0, 50)
  ["M9", 2.46, 46], ["M9", 2.46, 54], ["M9", 3.66, 46], ["M9", 3.66, 54], ["M9", 4.86, 46], ["M9", 4.86, 54],
  ["M9", 6.06, 46], ["M9", 6.06, 54], ["M9", 7.26, 46], ["M9", 7.26, 54],
  # bump at (50, 50)
  ["M9", 42.06, 46], ["M9", 42.06, 54], ["M9", 43.26, 46], ["M9", 43.26, 54], ["M9", 44.46, 46], ["M9", 44.46, 54],
  ["M9", 45.66, 46], ["M9", 45.66, 54], ["M9", 46.86, 46], ["M9", 46.86, 54], ["M9", 48.06, 46], ["M9", 48.06, 54],
  ["M9", 49.26, 46], ["M9", 49.26, 54], ["M9", 50.46, 46], ["M9", 50.46, 54], ["M9", 51.66, 46], ["M9", 51.66, 54],
  ["M9", 52.86, 46], ["M9", 52.86, 54], ["M9", 54.06, 46], ["M9", 54.06, 54], ["M9", 55.26, 46], ["M9", 55.26, 54],
  ["M9", 56.46, 46], ["M9", 56.46, 54], ["M9", 57.66, 46], ["M9", 57.66, 54],
  # bump at (100, 50)
  ["M9", 92.46, 46], ["M9", 92.46, 54], ["M9", 93.66, 46], ["M9", 93.66, 54], ["M9", 94.86, 46], ["M9", 94.86, 54],
  ["M9", 96.06, 46], ["M9", 96.06, 54], ["M9", 97.26, 46], ["M9", 97.26, 54], ["M9", 98.46, 46], ["M9", 98.46, 54],
  ["M9", 99.66, 46], ["M9", 99.66, 54], ["M9", 100.86, 46], ["M9", 100.86, 54], ["M9", 102.06, 46], ["M9", 102.06, 54],
  ["M9", 103.26, 46], ["M9", 103.26, 54], ["M9", 104.46, 46], ["M9", 104.46, 54], ["M9", 105.66, 46], ["M9", 105.66, 54],
  ["M9", 106.86, 46], ["M9", 106.86, 54],
  # bump at (150, 50)
  ["M9", 142.86, 46], ["M9", 142.86, 54], ["M9", 144.06, 46], ["M9", 144.06, 54], ["M9", 145.26, 46], ["M9", 145.26, 54],
  ["M9", 146.46, 46], ["M9", 146.46, 54], ["M9", 147.66, 46], ["M9", 147.66, 54], ["M9", 148.86, 46], ["M9", 148.86, 54],
  ["M9", 150.06, 46], ["M9", 150.06, 54], ["M9", 151.26, 46], ["M9", 151.26, 54], ["M9", 152.46, 46], ["M9", 152.46, 54],
  ["M9", 153.66, 46], ["M9", 153.66, 54], ["M9", 154.86, 46], ["M9", 154.86, 54], ["M9", 156.06, 46], ["M9", 156.06, 54],
  ["M9", 157.26, 46], ["M9", 157.26, 54],
  # bump at (200, 50)
  ["M9", 192.06, 46], ["M9", 192.06, 54], ["M9", 193.26, 46], ["M9", 193.26, 54], ["M9", 194.46, 46], ["M9", 194.46, 54],
  ["M9", 195.66, 46], ["M9", 195.66, 54], ["M9", 196.86, 46], ["M9", 196.86, 54], ["M9", 198.06, 46], ["M9", 198.06, 54],
  # bump at (0, 100)
  ["M9", 2.46, 96], ["M9", 2.46, 104], ["M9", 3.66, 96], ["M9", 3.66, 104], ["M9", 4.86, 96], ["M9", 4.86, 104],
  ["M9", 6.06, 96], ["M9", 6.06, 104], ["M9", 7.26, 96], ["M9", 7.26, 104],
  # bump at (50, 100)
  ["M9", 42.06, 96], ["M9", 42.06, 104], ["M9", 43.26, 96], ["M9", 43.26, 104], ["M9", 44.46, 96], ["M9", 44.46, 104],
  ["M9", 45.66, 96], ["M9", 45.66, 104], ["M9", 46.86, 96], ["M9", 46.86, 104], ["M9", 48.06, 96], ["M9", 48.06, 104],
  ["M9", 49.26, 96], ["M9", 49.26, 104], ["M9", 50.46, 96], ["M9", 50.46, 104], ["M9", 51.66, 96], ["M9", 51.66, 104],
  ["M9", 52.86, 96], ["M9", 52.86, 104], ["M9", 54.06, 96], ["M9", 54.06, 104], ["M9", 55.26, 96], ["M9", 55.26, 104],
  ["M9", 56.46, 96], ["M9", 56.46, 104], ["M9", 57.66, 96], ["M9", 57.66, 104],
  # bump at (100, 100)
  ["M9", 92.46, 96], ["M9", 92.46, 104], ["M9", 93.66, 96], ["M9", 93.66, 104], ["M9", 94.86, 96], ["M9", 94.86, 104],
  ["M9", 96.06, 96], ["M9", 96.06, 104], ["M9", 97.26, 96], ["M9", 97.26, 104], ["M9", 98.46, 96], ["M9", 98.46, 104],
  ["M9", 99.66, 96], ["M9", 99.66, 104], ["M9", 100.86, 96], ["M9", 100.86, 104], ["M9", 102.06, 96], ["M9", 102.06, 104],
  ["M9", 103.26, 96], ["M9", 103.26, 104], ["M9", 104.46, 96], ["M9", 104.46, 104], ["M9", 105.66, 96], ["M9", 105.66, 104],
  ["M9", 106.86, 96], ["M9", 106.86, 104],
  # bump at (150, 100)
  ["M9", 142.86, 96], ["M9", 142.86, 104], ["M9", 144.06, 96], ["M9", 144.06, 104], ["M9", 145.26, 96], ["M9", 145.26, 104],
  ["M9", 146.46, 96], ["M9", 146.46, 104], ["M9", 147.66, 96], ["M9", 147.66, 104], ["M9", 148.86, 96], ["M9", 148.86, 104],
  ["M9", 150.06, 96], ["M9", 150.06, 104], ["M9", 151.26, 96], ["M9", 151.26, 104], ["M9", 152.46, 96], ["M9", 152.46, 104],
  ["M9", 153.66, 96], ["M9", 153.66, 104], ["M9", 154.86, 96], ["M9", 154.86, 104], ["M9", 156.06, 96], ["M9", 156.06, 104],
  ["M9", 157.26, 96], ["M9", 157.26, 104],
  # bump at (200, 100)
  ["M9", 192.06, 96], ["M9", 192.06, 104], ["M9", 193.26, 96], ["M9", 193.26, 104], ["M9", 194.46, 96], ["M9", 194.46, 104],
  ["M9", 195.66, 96], ["M9", 195.66, 104], ["M9", 196.86, 96], ["M9", 196.86, 104], ["M9", 198.06, 96], ["M9", 198.06, 104],
]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "the interface document ignores them: every access is 32 bits wide and aligned, and protection is not used"
