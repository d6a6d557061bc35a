include = ["signoff/gbe_top.limits.toml", "signoff/gbe_top.shared.toml"]
design = "design.json"

[files]
synth = "build/gbe_top/synth/gbe_top.v"
def = "build/gbe_top/final/gbe_top.def"
gds = "build/gbe_top/final/gbe_top.gds"

# Release 1.0's layout, as make reference builds it from its commit, fixes the outline and pins
[frozen]
start = "build/release-1.0/build/gbe_top/final/gbe_top.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.1 recovers cells and power and keeps release 1.0's outline, pins and pin order, so that the abstracts that chip integration holds stay valid"

[[allow]]
what = "unread_input"
names = ["csr_wdata[1]", "csr_wdata[2]", "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "CTRL holds only its enable in bit 0 and the counters clear on a write of any value, so no register reads the other write data bits (interface document, register port)"

[power]
# Bump feed points, written by flow/gbe_top/bumps.tcl from the top's M9 straps
sources.VDD = [
  ["M9", 9.680, 13.600],
  ["M9", 9.680, 15.600],
  ["M9", 9.680, 17.600],
  ["M9", 9.680, 19.600],
  ["M9", 9.680, 21.600],
  ["M9", 9.680, 23.600],
  ["M9", 9.680, 25.600],
  ["M9", 9.680, 27.600],
  ["M9", 9.680, 29.600],
  ["M9", 9.680, 56.800],
  ["M9", 9.680, 58.800],
  ["M9", 9.680, 60.800],
  ["M9", 9.680, 62.800],
  ["M9", 9.680, 64.800],
  ["M9", 9.680, 66.800],
  ["M9", 9.680, 68.800],
  ["M9", 9.680, 70.800],
  ["M9", 9.680, 72.800],
  ["M9", 9.680, 100.000],
  ["M9", 9.680, 102.000],
  ["M9", 9.680, 104.000],
  ["M9", 9.680, 106.000],
  ["M9", 9.680, 108.000],
  ["M9", 9.680, 110.000],
  ["M9", 9.680, 112.000],
  ["M9", 9.680, 114.000],
  ["M9", 9.680, 116.000],
  ["M9", 9.680, 143.200],
  ["M9", 9.680, 145.200],
  ["M9", 9.680, 147.200],
  ["M9", 9.680, 149.200],
  ["M9", 9.680, 151.200],
  ["M9", 9.680, 153.200],
  ["M9", 9.680, 155.200],
  ["M9", 9.680, 157.200],
  ["M9", 9.680, 159.200],
  ["M9", 9.680, 186.400],
  ["M9", 9.680, 188.400],
  ["M9", 9.680, 190.400],
  ["M9", 9.680, 192.400],
  ["M9", 9.680, 194.400],
  ["M9", 9.680, 196.400],
  ["M9", 9.680, 198.400],
  ["M9", 9.680, 200.400],
  ["M9", 9.680, 202.400],
  ["M9", 9.680, 229.600],
  ["M9", 9.680, 231.600],
  ["M9", 9.680, 233.600],
  ["M9", 9.680, 235.600],
  ["M9", 9.680, 237.600],
  ["M9", 9.680, 239.600],
  ["M9", 9.680, 241.600],
  ["M9", 9.680, 243.600],
  ["M9", 9.680, 245.600],
  ["M9", 9.680, 272.800],
  ["M9", 9.680, 274.800],
  ["M9", 9.680, 276.800],
  ["M9", 9.680, 278.800],
  ["M9", 9.680, 280.800],
  ["M9", 9.680, 282.800],
  ["M9", 9.680, 284.800],
  ["M9", 9.680, 286.800],
  ["M9", 9.680, 288.800],
  ["M9", 52.880, 13.600],
  ["M9", 52.880, 15.600],
  ["M9", 52.880, 17.600],
  ["M9", 52.880, 19.600],
  ["M9", 52.880, 21.600],
  ["M9", 52.880, 23.600],
  ["M9", 52.880, 25.600],
  ["M9", 52.880, 27.600],
  ["M9", 52.880, 29.600],
  ["M9", 52.880, 56.800],
  ["M9", 52.880, 58.800],
  ["M9", 52.880, 60.800],
  ["M9", 52.880, 62.800],
  ["M9", 52.880, 64.800],
  ["M9", 52.880, 66.800],
  ["M9", 52.880, 68.800],
  ["M9", 52.880, 70.800],
  ["M9", 52.880, 72.800],
  ["M9", 52.880, 100.000],
  ["M9", 52.880, 102.000],
  ["M9", 52.880, 104.000],
  ["M9", 52.880, 106.000],
  ["M9", 52.880, 108.000],
  ["M9", 52.880, 110.000],
  ["M9", 52.880, 112.000],
  ["M9", 52.880, 114.000],
  ["M9", 52.880, 116.000],
  ["M9", 52.880, 143.200],
  ["M9", 52.880, 145.200],
  ["M9", 52.880, 147.200],
  ["M9", 52.880, 149.200],
  ["M9", 52.880, 151.200],
  ["M9", 52.880, 153.200],
  ["M9", 52.880, 155.200],
  ["M9", 52.880, 157.200],
  ["M9", 52.880, 159.200],
  ["M9", 52.880, 186.400],
  ["M9", 52.880, 188.400],
  ["M9", 52.880, 190.400],
  ["M9", 52.880, 192.400],
  ["M9", 52.880, 194.400],
  ["M9", 52.880, 196.400],
  ["M9", 52.880, 198.400],
  ["M9", 52.880, 200.400],
  ["M9", 52.880, 202.400],
  ["M9", 52.880, 229.600],
  ["M9", 52.880, 231.600],
  ["M9", 52.880, 233.600],
  ["M9", 52.880, 235.600],
  ["M9", 52.880, 237.600],
  ["M9", 52.880, 239.600],
  ["M9", 52.880, 241.600],
  ["M9", 52.880, 243.600],
  ["M9", 52.880, 245.600],
  ["M9", 52.880, 272.800],
  ["M9", 52.880, 274.800],
  ["M9", 52.880, 276.800],
  ["M9", 52.880, 278.800],
  ["M9", 52.880, 280.800],
  ["M9", 52.880, 282.800],
  ["M9", 52.880, 284.800],
  ["M9", 52.880, 286.800],
  ["M9", 52.880, 288.800],
  ["M9", 96.080, 13.600],
  ["M9", 96.080, 15.600],
  ["M9", 96.080, 17.600],
  ["M9", 96.080, 19.600],
  ["M9", 96.080, 21.600],
  ["M9", 96.080, 23.600],
  ["M9", 96.080, 25.600],
  ["M9", 96.080, 27.600],
  ["M9", 96.080, 29.600],
  ["M9", 96.080, 56.800],
  ["M9", 96.080, 58.800],
  ["M9", 96.080, 60.800],
  ["M9", 96.080, 62.800],
  ["M9", 96.080, 64.800],
  ["M9", 96.080, 66.800],
  ["M9", 96.080, 68.800],
  ["M9", 96.080, 70.800],
  ["M9", 96.080, 72.800],
  ["M9", 96.080, 100.000],
  ["M9", 96.080, 102.000],
  ["M9", 96.080, 104.000],
  ["M9", 96.080, 106.000],
  ["M9", 96.080, 108.000],
  ["M9", 96.080, 110.000],
  ["M9", 96.080, 112.000],
  ["M9", 96.080, 114.000],
  ["M9", 96.080, 116.000],
  ["M9", 96.080, 143.200],
  ["M9", 96.080, 145.200],
  ["M9", 96.080, 147.200],
  ["M9", 96.080, 149.200],
  ["M9", 96.080, 151.200],
  ["M9", 96.080, 153.200],
  ["M9", 96.080, 155.200],
  ["M9", 96.080, 157.200],
  ["M9", 96.080, 159.200],
  ["M9", 96.080, 186.400],
  ["M9", 96.080, 188.400],
  ["M9", 96.080, 190.400],
  ["M9", 96.080, 192.400],
  ["M9", 96.080, 194.400],
  ["M9", 96.080, 196.400],
  ["M9", 96.080, 198.400],
  ["M9", 96.080, 200.400],
  ["M9", 96.080, 202.400],
  ["M9", 96.080, 229.600],
  ["M9", 96.080, 231.600],
  ["M9", 96.080, 233.600],
  ["M9", 96.080, 235.600],
  ["M9", 96.080, 237.600],
  ["M9", 96.080, 239.600],
  ["M9", 96.080, 241.600],
  ["M9", 96.080, 243.600],
  ["M9", 96.080, 245.600],
  ["M9", 96.080, 272.800],
  ["M9", 96.080, 274.800],
  ["M9", 96.080, 276.800],
  ["M9", 96.080, 278.800],
  ["M9", 96.080, 280.800],
  ["M9", 96.080, 282.800],
  ["M9", 96.080, 284.800],
  ["M9", 96.080, 286.800],
  ["M9", 96.080, 288.800],
  ["M9", 139.280, 13.600],
  ["M9", 139.280, 15.600],
  ["M9", 139.280, 17.600],
  ["M9", 139.280, 19.600],
  ["M9", 139.280, 21.600],
  ["M9", 139.280, 23.600],
  ["M9", 139.280, 25.600],
  ["M9", 139.280, 27.600],
  ["M9", 139.280, 29.600],
  ["M9", 139.280, 56.800],
  ["M9", 139.280, 58.800],
  ["M9", 139.280, 60.800],
  ["M9", 139.280, 62.800],
  ["M9", 139.280, 64.800],
  ["M9", 139.280, 66.800],
  ["M9", 139.280, 68.800],
  ["M9", 139.280, 70.800],
  ["M9", 139.280, 72.800],
  ["M9", 139.280, 100.000],
  ["M9", 139.280, 102.000],
  ["M9", 139.280, 104.000],
  ["M9", 139.280, 106.000],
  ["M9", 139.280, 108.000],
  ["M9", 139.280, 110.000],
  ["M9", 139.280, 112.000],
  ["M9", 139.280, 114.000],
  ["M9", 139.280, 116.000],
  ["M9", 139.280, 143.200],
  ["M9", 139.280, 145.200],
  ["M9", 139.280, 147.200],
  ["M9", 139.280, 149.200],
  ["M9", 139.280, 151.200],
  ["M9", 139.280, 153.200],
  ["M9", 139.280, 155.200],
  ["M9", 139.280, 157.200],
  ["M9", 139.280, 159.200],
  ["M9", 139.280, 186.400],
  ["M9", 139.280, 188.400],
  ["M9", 139.280, 190.400],
  ["M9", 139.280, 192.400],
  ["M9", 139.280, 194.400],
  ["M9", 139.280, 196.400],
  ["M9", 139.280, 198.400],
  ["M9", 139.280, 200.400],
  ["M9", 139.280, 202.400],
  ["M9", 139.280, 229.600],
  ["M9", 139.280, 231.600],
  ["M9", 139.280, 233.600],
  ["M9", 139.280, 235.600],
  ["M9", 139.280, 237.600],
  ["M9", 139.280, 239.600],
  ["M9", 139.280, 241.600],
  ["M9", 139.280, 243.600],
  ["M9", 139.280, 245.600],
  ["M9", 139.280, 272.800],
  ["M9", 139.280, 274.800],
  ["M9", 139.280, 276.800],
  ["M9", 139.280, 278.800],
  ["M9", 139.280, 280.800],
  ["M9", 139.280, 282.800],
  ["M9", 139.280, 284.800],
  ["M9", 139.280, 286.800],
  ["M9", 139.280, 288.800],
  ["M9", 182.480, 13.600],
  ["M9", 182.480, 15.600],
  ["M9", 182.480, 17.600],
  ["M9", 182.480, 19.600],
  ["M9", 182.480, 21.600],
  ["M9", 182.480, 23.600],
  ["M9", 182.480, 25.600],
  ["M9", 182.480, 27.600],
  ["M9", 182.480, 29.600],
  ["M9", 182.480, 56.800],
  ["M9", 182.480, 58.800],
  ["M9", 182.480, 60.800],
  ["M9", 182.480, 62.800],
  ["M9", 182.480, 64.800],
  ["M9", 182.480, 66.800],
  ["M9", 182.480, 68.800],
  ["M9", 182.480, 70.800],
  ["M9", 182.480, 72.800],
  ["M9", 182.480, 100.000],
  ["M9", 182.480, 102.000],
  ["M9", 182.480, 104.000],
  ["M9", 182.480, 106.000],
  ["M9", 182.480, 108.000],
  ["M9", 182.480, 110.000],
  ["M9", 182.480, 112.000],
  ["M9", 182.480, 114.000],
  ["M9", 182.480, 116.000],
  ["M9", 182.480, 143.200],
  ["M9", 182.480, 145.200],
  ["M9", 182.480, 147.200],
  ["M9", 182.480, 149.200],
  ["M9", 182.480, 151.200],
  ["M9", 182.480, 153.200],
  ["M9", 182.480, 155.200],
  ["M9", 182.480, 157.200],
  ["M9", 182.480, 159.200],
  ["M9", 182.480, 186.400],
  ["M9", 182.480, 188.400],
  ["M9", 182.480, 190.400],
  ["M9", 182.480, 192.400],
  ["M9", 182.480, 194.400],
  ["M9", 182.480, 196.400],
  ["M9", 182.480, 198.400],
  ["M9", 182.480, 200.400],
  ["M9", 182.480, 202.400],
  ["M9", 182.480, 229.600],
  ["M9", 182.480, 231.600],
  ["M9", 182.480, 233.600],
  ["M9", 182.480, 235.600],
  ["M9", 182.480, 237.600],
  ["M9", 182.480, 239.600],
  ["M9", 182.480, 241.600],
  ["M9", 182.480, 243.600],
  ["M9", 182.480, 245.600],
  ["M9", 182.480, 272.800],
  ["M9", 182.480, 274.800],
  ["M9", 182.480, 276.800],
  ["M9", 182.480, 278.800],
  ["M9", 182.480, 280.800],
  ["M9", 182.480, 282.800],
  ["M9", 182.480, 284.800],
  ["M9", 182.480, 286.800],
  ["M9", 182.480, 288.800],
  ["M9", 225.680, 13.600],
  ["M9", 225.680, 15.600],
  ["M9", 225.680, 17.600],
  ["M9", 225.680, 19.600],
  ["M9", 225.680, 21.600],
  ["M9", 225.680, 23.600],
  ["M9", 225.680, 25.600],
  ["M9", 225.680, 27.600],
  ["M9", 225.680, 29.600],
  ["M9", 225.680, 56.800],
  ["M9", 225.680, 58.800],
  ["M9", 225.680, 60.800],
  ["M9", 225.680, 62.800],
  ["M9", 225.680, 64.800],
  ["M9", 225.680, 66.800],
  ["M9", 225.680, 68.800],
  ["M9", 225.680, 70.800],
  ["M9", 225.680, 72.800],
  ["M9", 225.680, 100.000],
  ["M9", 225.680, 102.000],
  ["M9", 225.680, 104.000],
  ["M9", 225.680, 106.000],
  ["M9", 225.680, 108.000],
  ["M9", 225.680, 110.000],
  ["M9", 225.680, 112.000],
  ["M9", 225.680, 114.000],
  ["M9", 225.680, 116.000],
  ["M9", 225.680, 143.200],
  ["M9", 225.680, 145.200],
  ["M9", 225.680, 147.200],
  ["M9", 225.680, 149.200],
  ["M9", 225.680, 151.200],
  ["M9", 225.680, 153.200],
  ["M9", 225.680, 155.200],
  ["M9", 225.680, 157.200],
  ["M9", 225.680, 159.200],
  ["M9", 225.680, 186.400],
  ["M9", 225.680, 188.400],
  ["M9", 225.680, 190.400],
  ["M9", 225.680, 192.400],
  ["M9", 225.680, 194.400],
  ["M9", 225.680, 196.400],
  ["M9", 225.680, 198.400],
  ["M9", 225.680, 200.400],
  ["M9", 225.680, 202.400],
  ["M9", 225.680, 229.600],
  ["M9", 225.680, 231.600],
  ["M9", 225.680, 233.600],
  ["M9", 225.680, 235.600],
  ["M9", 225.680, 237.600],
  ["M9", 225.680, 239.600],
  ["M9", 225.680, 241.600],
  ["M9", 225.680, 243.600],
  ["M9", 225.680, 245.600],
  ["M9", 225.680, 272.800],
  ["M9", 225.680, 274.800],
  ["M9", 225.680, 276.800],
  ["M9", 225.680, 278.800],
  ["M9", 225.680, 280.800],
  ["M9", 225.680, 282.800],
  ["M9", 225.680, 284.800],
  ["M9", 225.680, 286.800],
  ["M9", 225.680, 288.800],
  ["M9", 268.880, 13.600],
  ["M9", 268.880, 15.600],
  ["M9", 268.880, 17.600],
  ["M9", 268.880, 19.600],
  ["M9", 268.880, 21.600],
  ["M9", 268.880, 23.600],
  ["M9", 268.880, 25.600],
  ["M9", 268.880, 27.600],
  ["M9", 268.880, 29.600],
  ["M9", 268.880, 56.800],
  ["M9", 268.880, 58.800],
  ["M9", 268.880, 60.800],
  ["M9", 268.880, 62.800],
  ["M9", 268.880, 64.800],
  ["M9", 268.880, 66.800],
  ["M9", 268.880, 68.800],
  ["M9", 268.880, 70.800],
  ["M9", 268.880, 72.800],
  ["M9", 268.880, 100.000],
  ["M9", 268.880, 102.000],
  ["M9", 268.880, 104.000],
  ["M9", 268.880, 106.000],
  ["M9", 268.880, 108.000],
  ["M9", 268.880, 110.000],
  ["M9", 268.880, 112.000],
  ["M9", 268.880, 114.000],
  ["M9", 268.880, 116.000],
  ["M9", 268.880, 143.200],
  ["M9", 268.880, 145.200],
  ["M9", 268.880, 147.200],
  ["M9", 268.880, 149.200],
  ["M9", 268.880, 151.200],
  ["M9", 268.880, 153.200],
  ["M9", 268.880, 155.200],
  ["M9", 268.880, 157.200],
  ["M9", 268.880, 159.200],
  ["M9", 268.880, 186.400],
  ["M9", 268.880, 188.400],
  ["M9", 268.880, 190.400],
  ["M9", 268.880, 192.400],
  ["M9", 268.880, 194.400],
  ["M9", 268.880, 196.400],
  ["M9", 268.880, 198.400],
  ["M9", 268.880, 200.400],
  ["M9", 268.880, 202.400],
  ["M9", 268.880, 229.600],
  ["M9", 268.880, 231.600],
  ["M9", 268.880, 233.600],
  ["M9", 268.880, 235.600],
  ["M9", 268.880, 237.600],
  ["M9", 268.880, 239.600],
  ["M9", 268.880, 241.600],
  ["M9", 268.880, 243.600],
  ["M9", 268.880, 245.600],
  ["M9", 268.880, 272.800],
  ["M9", 268.880, 274.800],
  ["M9", 268.880, 276.800],
  ["M9", 268.880, 278.800],
  ["M9", 268.880, 280.800],
  ["M9", 268.880, 282.800],
  ["M9", 268.880, 284.800],
  ["M9", 268.880, 286.800],
  ["M9", 268.880, 288.800],
  ["M9", 312.080, 13.600],
  ["M9", 312.080, 15.600],
  ["M9", 312.080, 17.600],
  ["M9", 312.080, 19.600],
  ["M9", 312.080, 21.600],
  ["M9", 312.080, 23.600],
  ["M9", 312.080, 25.600],
  ["M9", 312.080, 27.600],
  ["M9", 312.080, 29.600],
  ["M9", 312.080, 56.800],
  ["M9", 312.080, 58.800],
  ["M9", 312.080, 60.800],
  ["M9", 312.080, 62.800],
  ["M9", 312.080, 64.800],
  ["M9", 312.080, 66.800],
  ["M9", 312.080, 68.800],
  ["M9", 312.080, 70.800],
  ["M9", 312.080, 72.800],
  ["M9", 312.080, 100.000],
  ["M9", 312.080, 102.000],
  ["M9", 312.080, 104.000],
  ["M9", 312.080, 106.000],
  ["M9", 312.080, 108.000],
  ["M9", 312.080, 110.000],
  ["M9", 312.080, 112.000],
  ["M9", 312.080, 114.000],
  ["M9", 312.080, 116.000],
  ["M9", 312.080, 143.200],
  ["M9", 312.080, 145.200],
  ["M9", 312.080, 147.200],
  ["M9", 312.080, 149.200],
  ["M9", 312.080, 151.200],
  ["M9", 312.080, 153.200],
  ["M9", 312.080, 155.200],
  ["M9", 312.080, 157.200],
  ["M9", 312.080, 159.200],
  ["M9", 312.080, 186.400],
  ["M9", 312.080, 188.400],
  ["M9", 312.080, 190.400],
  ["M9", 312.080, 192.400],
  ["M9", 312.080, 194.400],
  ["M9", 312.080, 196.400],
  ["M9", 312.080, 198.400],
  ["M9", 312.080, 200.400],
  ["M9", 312.080, 202.400],
  ["M9", 312.080, 229.600],
  ["M9", 312.080, 231.600],
  ["M9", 312.080, 233.600],
  ["M9", 312.080, 235.600],
  ["M9", 312.080, 237.600],
  ["M9", 312.080, 239.600],
  ["M9", 312.080, 241.600],
  ["M9", 312.080, 243.600],
  ["M9", 312.080, 245.600],
  ["M9", 312.080, 272.800],
  ["M9", 312.080, 274.800],
  ["M9", 312.080, 276.800],
  ["M9", 312.080, 278.800],
  ["M9", 312.080, 280.800],
  ["M9", 312.080, 282.800],
  ["M9", 312.080, 284.800],
  ["M9", 312.080, 286.800],
  ["M9", 312.080, 288.800],
  ["M9", 355.280, 13.600],
  ["M9", 355.280, 15.600],
  ["M9", 355.280, 17.600],
  ["M9", 355.280, 19.600],
  ["M9", 355.280, 21.600],
  ["M9", 355.280, 23.600],
  ["M9", 355.280, 25.600],
  ["M9", 355.280, 27.600],
  ["M9", 355.280, 29.600],
  ["M9", 355.280, 56.800],
  ["M9", 355.280, 58.800],
  ["M9", 355.280, 60.800],
  ["M9", 355.280, 62.800],
  ["M9", 355.280, 64.800],
  ["M9", 355.280, 66.800],
  ["M9", 355.280, 68.800],
  ["M9", 355.280, 70.800],
  ["M9", 355.280, 72.800],
  ["M9", 355.280, 100.000],
  ["M9", 355.280, 102.000],
  ["M9", 355.280, 104.000],
  ["M9", 355.280, 106.000],
  ["M9", 355.280, 108.000],
  ["M9", 355.280, 110.000],
  ["M9", 355.280, 112.000],
  ["M9", 355.280, 114.000],
  ["M9", 355.280, 116.000],
  ["M9", 355.280, 143.200],
  ["M9", 355.280, 145.200],
  ["M9", 355.280, 147.200],
  ["M9", 355.280, 149.200],
  ["M9", 355.280, 151.200],
  ["M9", 355.280, 153.200],
  ["M9", 355.280, 155.200],
  ["M9", 355.280, 157.200],
  ["M9", 355.280, 159.200],
  ["M9", 355.280, 186.400],
  ["M9", 355.280, 188.400],
  ["M9", 355.280, 190.400],
  ["M9", 355.280, 192.400],
  ["M9", 355.280, 194.400],
  ["M9", 355.280, 196.400],
  ["M9", 355.280, 198.400],
  ["M9", 355.280, 200.400],
  ["M9", 355.280, 202.400],
  ["M9", 355.280, 229.600],
  ["M9", 355.280, 231.600],
  ["M9", 355.280, 233.600],
  ["M9", 355.280, 235.600],
  ["M9", 355.280, 237.600],
  ["M9", 355.280, 239.600],
  ["M9", 355.280, 241.600],
  ["M9", 355.280, 243.600],
  ["M9", 355.280, 245.600],
  ["M9", 355.280, 272.800],
  ["M9", 355.280, 274.800],
  ["M9", 355.280, 276.800],
  ["M9", 355.280, 278.800],
  ["M9", 355.280, 280.800],
  ["M9", 355.280, 282.800],
  ["M9", 355.280, 284.800],
  ["M9", 355.280, 286.800],
  ["M9", 355.280, 288.800],
]
sources.VSS = [
  ["M9", 28.080, 35.200],
  ["M9", 28.080, 37.200],
  ["M9", 28.080, 39.200],
  ["M9", 28.080, 41.200],
  ["M9", 28.080, 43.200],
  ["M9", 28.080, 45.200],
  ["M9", 28.080, 47.200],
  ["M9", 28.080, 49.200],
  ["M9", 28.080, 51.200],
  ["M9", 28.080, 78.400],
  ["M9", 28.080, 80.400],
  ["M9", 28.080, 82.400],
  ["M9", 28.080, 84.400],
  ["M9", 28.080, 86.400],
  ["M9", 28.080, 88.400],
  ["M9", 28.080, 90.400],
  ["M9", 28.080, 92.400],
  ["M9", 28.080, 94.400],
  ["M9", 28.080, 121.600],
  ["M9", 28.080, 123.600],
  ["M9", 28.080, 125.600],
  ["M9", 28.080, 127.600],
  ["M9", 28.080, 129.600],
  ["M9", 28.080, 131.600],
  ["M9", 28.080, 133.600],
  ["M9", 28.080, 135.600],
  ["M9", 28.080, 137.600],
  ["M9", 28.080, 164.800],
  ["M9", 28.080, 166.800],
  ["M9", 28.080, 168.800],
  ["M9", 28.080, 170.800],
  ["M9", 28.080, 172.800],
  ["M9", 28.080, 174.800],
  ["M9", 28.080, 176.800],
  ["M9", 28.080, 178.800],
  ["M9", 28.080, 180.800],
  ["M9", 28.080, 208.000],
  ["M9", 28.080, 210.000],
  ["M9", 28.080, 212.000],
  ["M9", 28.080, 214.000],
  ["M9", 28.080, 216.000],
  ["M9", 28.080, 218.000],
  ["M9", 28.080, 220.000],
  ["M9", 28.080, 222.000],
  ["M9", 28.080, 224.000],
  ["M9", 28.080, 251.200],
  ["M9", 28.080, 253.200],
  ["M9", 28.080, 255.200],
  ["M9", 28.080, 257.200],
  ["M9", 28.080, 259.200],
  ["M9", 28.080, 261.200],
  ["M9", 28.080, 263.200],
  ["M9", 28.080, 265.200],
  ["M9", 28.080, 267.200],
  ["M9", 28.080, 294.400],
  ["M9", 28.080, 296.400],
  ["M9", 28.080, 298.400],
  ["M9", 28.080, 300.400],
  ["M9", 28.080, 302.400],
  ["M9", 28.080, 304.400],
  ["M9", 28.080, 306.400],
  ["M9", 28.080, 308.400],
  ["M9", 28.080, 310.400],
  ["M9", 71.280, 35.200],
  ["M9", 71.280, 37.200],
  ["M9", 71.280, 39.200],
  ["M9", 71.280, 41.200],
  ["M9", 71.280, 43.200],
  ["M9", 71.280, 45.200],
  ["M9", 71.280, 47.200],
  ["M9", 71.280, 49.200],
  ["M9", 71.280, 51.200],
  ["M9", 71.280, 78.400],
  ["M9", 71.280, 80.400],
  ["M9", 71.280, 82.400],
  ["M9", 71.280, 84.400],
  ["M9", 71.280, 86.400],
  ["M9", 71.280, 88.400],
  ["M9", 71.280, 90.400],
  ["M9", 71.280, 92.400],
  ["M9", 71.280, 94.400],
  ["M9", 71.280, 121.600],
  ["M9", 71.280, 123.600],
  ["M9", 71.280, 125.600],
  ["M9", 71.280, 127.600],
  ["M9", 71.280, 129.600],
  ["M9", 71.280, 131.600],
  ["M9", 71.280, 133.600],
  ["M9", 71.280, 135.600],
  ["M9", 71.280, 137.600],
  ["M9", 71.280, 164.800],
  ["M9", 71.280, 166.800],
  ["M9", 71.280, 168.800],
  ["M9", 71.280, 170.800],
  ["M9", 71.280, 172.800],
  ["M9", 71.280, 174.800],
  ["M9", 71.280, 176.800],
  ["M9", 71.280, 178.800],
  ["M9", 71.280, 180.800],
  ["M9", 71.280, 208.000],
  ["M9", 71.280, 210.000],
  ["M9", 71.280, 212.000],
  ["M9", 71.280, 214.000],
  ["M9", 71.280, 216.000],
  ["M9", 71.280, 218.000],
  ["M9", 71.280, 220.000],
  ["M9", 71.280, 222.000],
  ["M9", 71.280, 224.000],
  ["M9", 71.280, 251.200],
  ["M9", 71.280, 253.200],
  ["M9", 71.280, 255.200],
  ["M9", 71.280, 257.200],
  ["M9", 71.280, 259.200],
  ["M9", 71.280, 261.200],
  ["M9", 71.280, 263.200],
  ["M9", 71.280, 265.200],
  ["M9", 71.280, 267.200],
  ["M9", 71.280, 294.400],
  ["M9", 71.280, 296.400],
  ["M9", 71.280, 298.400],
  ["M9", 71.280, 300.400],
  ["M9", 71.280, 302.400],
  ["M9", 71.280, 304.400],
  ["M9", 71.280, 306.400],
  ["M9", 71.280, 308.400],
  ["M9", 71.280, 310.400],
  ["M9", 114.480, 35.200],
  ["M9", 114.480, 37.200],
  ["M9", 114.480, 39.200],
  ["M9", 114.480, 41.200],
  ["M9", 114.480, 43.200],
  ["M9", 114.480, 45.200],
  ["M9", 114.480, 47.200],
  ["M9", 114.480, 49.200],
  ["M9", 114.480, 51.200],
  ["M9", 114.480, 78.400],
  ["M9", 114.480, 80.400],
  ["M9", 114.480, 82.400],
  ["M9", 114.480, 84.400],
  ["M9", 114.480, 86.400],
  ["M9", 114.480, 88.400],
  ["M9", 114.480, 90.400],
  ["M9", 114.480, 92.400],
  ["M9", 114.480, 94.400],
  ["M9", 114.480, 121.600],
  ["M9", 114.480, 123.600],
  ["M9", 114.480, 125.600],
  ["M9", 114.480, 127.600],
  ["M9", 114.480, 129.600],
  ["M9", 114.480, 131.600],
  ["M9", 114.480, 133.600],
  ["M9", 114.480, 135.600],
  ["M9", 114.480, 137.600],
  ["M9", 114.480, 164.800],
  ["M9", 114.480, 166.800],
  ["M9", 114.480, 168.800],
  ["M9", 114.480, 170.800],
  ["M9", 114.480, 172.800],
  ["M9", 114.480, 174.800],
  ["M9", 114.480, 176.800],
  ["M9", 114.480, 178.800],
  ["M9", 114.480, 180.800],
  ["M9", 114.480, 208.000],
  ["M9", 114.480, 210.000],
  ["M9", 114.480, 212.000],
  ["M9", 114.480, 214.000],
  ["M9", 114.480, 216.000],
  ["M9", 114.480, 218.000],
  ["M9", 114.480, 220.000],
  ["M9", 114.480, 222.000],
  ["M9", 114.480, 224.000],
  ["M9", 114.480, 251.200],
  ["M9", 114.480, 253.200],
  ["M9", 114.480, 255.200],
  ["M9", 114.480, 257.200],
  ["M9", 114.480, 259.200],
  ["M9", 114.480, 261.200],
  ["M9", 114.480, 263.200],
  ["M9", 114.480, 265.200],
  ["M9", 114.480, 267.200],
  ["M9", 114.480, 294.400],
  ["M9", 114.480, 296.400],
  ["M9", 114.480, 298.400],
  ["M9", 114.480, 300.400],
  ["M9", 114.480, 302.400],
  ["M9", 114.480, 304.400],
  ["M9", 114.480, 306.400],
  ["M9", 114.480, 308.400],
  ["M9", 114.480, 310.400],
  ["M9", 157.680, 35.200],
  ["M9", 157.680, 37.200],
  ["M9", 157.680, 39.200],
  ["M9", 157.680, 41.200],
  ["M9", 157.680, 43.200],
  ["M9", 157.680, 45.200],
  ["M9", 157.680, 47.200],
  ["M9", 157.680, 49.200],
  ["M9", 157.680, 51.200],
  ["M9", 157.680, 78.400],
  ["M9", 157.680, 80.400],
  ["M9", 157.680, 82.400],
  ["M9", 157.680, 84.400],
  ["M9", 157.680, 86.400],
  ["M9", 157.680, 88.400],
  ["M9", 157.680, 90.400],
  ["M9", 157.680, 92.400],
  ["M9", 157.680, 94.400],
  ["M9", 157.680, 121.600],
  ["M9", 157.680, 123.600],
  ["M9", 157.680, 125.600],
  ["M9", 157.680, 127.600],
  ["M9", 157.680, 129.600],
  ["M9", 157.680, 131.600],
  ["M9", 157.680, 133.600],
  ["M9", 157.680, 135.600],
  ["M9", 157.680, 137.600],
  ["M9", 157.680, 164.800],
  ["M9", 157.680, 166.800],
  ["M9", 157.680, 168.800],
  ["M9", 157.680, 170.800],
  ["M9", 157.680, 172.800],
  ["M9", 157.680, 174.800],
  ["M9", 157.680, 176.800],
  ["M9", 157.680, 178.800],
  ["M9", 157.680, 180.800],
  ["M9", 157.680, 208.000],
  ["M9", 157.680, 210.000],
  ["M9", 157.680, 212.000],
  ["M9", 157.680, 214.000],
  ["M9", 157.680, 216.000],
  ["M9", 157.680, 218.000],
  ["M9", 157.680, 220.000],
  ["M9", 157.680, 222.000],
  ["M9", 157.680, 224.000],
  ["M9", 157.680, 251.200],
  ["M9", 157.680, 253.200],
  ["M9", 157.680, 255.200],
  ["M9", 157.680, 257.200],
  ["M9", 157.680, 259.200],
  ["M9", 157.680, 261.200],
  ["M9", 157.680, 263.200],
  ["M9", 157.680, 265.200],
  ["M9", 157.680, 267.200],
  ["M9", 157.680, 294.400],
  ["M9", 157.680, 296.400],
  ["M9", 157.680, 298.400],
  ["M9", 157.680, 300.400],
  ["M9", 157.680, 302.400],
  ["M9", 157.680, 304.400],
  ["M9", 157.680, 306.400],
  ["M9", 157.680, 308.400],
  ["M9", 157.680, 310.400],
  ["M9", 200.880, 35.200],
  ["M9", 200.880, 37.200],
  ["M9", 200.880, 39.200],
  ["M9", 200.880, 41.200],
  ["M9", 200.880, 43.200],
  ["M9", 200.880, 45.200],
  ["M9", 200.880, 47.200],
  ["M9", 200.880, 49.200],
  ["M9", 200.880, 51.200],
  ["M9", 200.880, 78.400],
  ["M9", 200.880, 80.400],
  ["M9", 200.880, 82.400],
  ["M9", 200.880, 84.400],
  ["M9", 200.880, 86.400],
  ["M9", 200.880, 88.400],
  ["M9", 200.880, 90.400],
  ["M9", 200.880, 92.400],
  ["M9", 200.880, 94.400],
  ["M9", 200.880, 121.600],
  ["M9", 200.880, 123.600],
  ["M9", 200.880, 125.600],
  ["M9", 200.880, 127.600],
  ["M9", 200.880, 129.600],
  ["M9", 200.880, 131.600],
  ["M9", 200.880, 133.600],
  ["M9", 200.880, 135.600],
  ["M9", 200.880, 137.600],
  ["M9", 200.880, 164.800],
  ["M9", 200.880, 166.800],
  ["M9", 200.880, 168.800],
  ["M9", 200.880, 170.800],
  ["M9", 200.880, 172.800],
  ["M9", 200.880, 174.800],
  ["M9", 200.880, 176.800],
  ["M9", 200.880, 178.800],
  ["M9", 200.880, 180.800],
  ["M9", 200.880, 208.000],
  ["M9", 200.880, 210.000],
  ["M9", 200.880, 212.000],
  ["M9", 200.880, 214.000],
  ["M9", 200.880, 216.000],
  ["M9", 200.880, 218.000],
  ["M9", 200.880, 220.000],
  ["M9", 200.880, 222.000],
  ["M9", 200.880, 224.000],
  ["M9", 200.880, 251.200],
  ["M9", 200.880, 253.200],
  ["M9", 200.880, 255.200],
  ["M9", 200.880, 257.200],
  ["M9", 200.880, 259.200],
  ["M9", 200.880, 261.200],
  ["M9", 200.880, 263.200],
  ["M9", 200.880, 265.200],
  ["M9", 200.880, 267.200],
  ["M9", 200.880, 294.400],
  ["M9", 200.880, 296.400],
  ["M9", 200.880, 298.400],
  ["M9", 200.880, 300.400],
  ["M9", 200.880, 302.400],
  ["M9", 200.880, 304.400],
  ["M9", 200.880, 306.400],
  ["M9", 200.880, 308.400],
  ["M9", 200.880, 310.400],
  ["M9", 244.080, 35.200],
  ["M9", 244.080, 37.200],
  ["M9", 244.080, 39.200],
  ["M9", 244.080, 41.200],
  ["M9", 244.080, 43.200],
  ["M9", 244.080, 45.200],
  ["M9", 244.080, 47.200],
  ["M9", 244.080, 49.200],
  ["M9", 244.080, 51.200],
  ["M9", 244.080, 78.400],
  ["M9", 244.080, 80.400],
  ["M9", 244.080, 82.400],
  ["M9", 244.080, 84.400],
  ["M9", 244.080, 86.400],
  ["M9", 244.080, 88.400],
  ["M9", 244.080, 90.400],
  ["M9", 244.080, 92.400],
  ["M9", 244.080, 94.400],
  ["M9", 244.080, 121.600],
  ["M9", 244.080, 123.600],
  ["M9", 244.080, 125.600],
  ["M9", 244.080, 127.600],
  ["M9", 244.080, 129.600],
  ["M9", 244.080, 131.600],
  ["M9", 244.080, 133.600],
  ["M9", 244.080, 135.600],
  ["M9", 244.080, 137.600],
  ["M9", 244.080, 164.800],
  ["M9", 244.080, 166.800],
  ["M9", 244.080, 168.800],
  ["M9", 244.080, 170.800],
  ["M9", 244.080, 172.800],
  ["M9", 244.080, 174.800],
  ["M9", 244.080, 176.800],
  ["M9", 244.080, 178.800],
  ["M9", 244.080, 180.800],
  ["M9", 244.080, 208.000],
  ["M9", 244.080, 210.000],
  ["M9", 244.080, 212.000],
  ["M9", 244.080, 214.000],
  ["M9", 244.080, 216.000],
  ["M9", 244.080, 218.000],
  ["M9", 244.080, 220.000],
  ["M9", 244.080, 222.000],
  ["M9", 244.080, 224.000],
  ["M9", 244.080, 251.200],
  ["M9", 244.080, 253.200],
  ["M9", 244.080, 255.200],
  ["M9", 244.080, 257.200],
  ["M9", 244.080, 259.200],
  ["M9", 244.080, 261.200],
  ["M9", 244.080, 263.200],
  ["M9", 244.080, 265.200],
  ["M9", 244.080, 267.200],
  ["M9", 244.080, 294.400],
  ["M9", 244.080, 296.400],
  ["M9", 244.080, 298.400],
  ["M9", 244.080, 300.400],
  ["M9", 244.080, 302.400],
  ["M9", 244.080, 304.400],
  ["M9", 244.080, 306.400],
  ["M9", 244.080, 308.400],
  ["M9", 244.080, 310.400],
  ["M9", 287.280, 35.200],
  ["M9", 287.280, 37.200],
  ["M9", 287.280, 39.200],
  ["M9", 287.280, 41.200],
  ["M9", 287.280, 43.200],
  ["M9", 287.280, 45.200],
  ["M9", 287.280, 47.200],
  ["M9", 287.280, 49.200],
  ["M9", 287.280, 51.200],
  ["M9", 287.280, 78.400],
  ["M9", 287.280, 80.400],
  ["M9", 287.280, 82.400],
  ["M9", 287.280, 84.400],
  ["M9", 287.280, 86.400],
  ["M9", 287.280, 88.400],
  ["M9", 287.280, 90.400],
  ["M9", 287.280, 92.400],
  ["M9", 287.280, 94.400],
  ["M9", 287.280, 121.600],
  ["M9", 287.280, 123.600],
  ["M9", 287.280, 125.600],
  ["M9", 287.280, 127.600],
  ["M9", 287.280, 129.600],
  ["M9", 287.280, 131.600],
  ["M9", 287.280, 133.600],
  ["M9", 287.280, 135.600],
  ["M9", 287.280, 137.600],
  ["M9", 287.280, 164.800],
  ["M9", 287.280, 166.800],
  ["M9", 287.280, 168.800],
  ["M9", 287.280, 170.800],
  ["M9", 287.280, 172.800],
  ["M9", 287.280, 174.800],
  ["M9", 287.280, 176.800],
  ["M9", 287.280, 178.800],
  ["M9", 287.280, 180.800],
  ["M9", 287.280, 208.000],
  ["M9", 287.280, 210.000],
  ["M9", 287.280, 212.000],
  ["M9", 287.280, 214.000],
  ["M9", 287.280, 216.000],
  ["M9", 287.280, 218.000],
  ["M9", 287.280, 220.000],
  ["M9", 287.280, 222.000],
  ["M9", 287.280, 224.000],
  ["M9", 287.280, 251.200],
  ["M9", 287.280, 253.200],
  ["M9", 287.280, 255.200],
  ["M9", 287.280, 257.200],
  ["M9", 287.280, 259.200],
  ["M9", 287.280, 261.200],
  ["M9", 287.280, 263.200],
  ["M9", 287.280, 265.200],
  ["M9", 287.280, 267.200],
  ["M9", 287.280, 294.400],
  ["M9", 287.280, 296.400],
  ["M9", 287.280, 298.400],
  ["M9", 287.280, 300.400],
  ["M9", 287.280, 302.400],
  ["M9", 287.280, 304.400],
  ["M9", 287.280, 306.400],
  ["M9", 287.280, 308.400],
  ["M9", 287.280, 310.400],
  ["M9", 330.480, 35.200],
  ["M9", 330.480, 37.200],
  ["M9", 330.480, 39.200],
  ["M9", 330.480, 41.200],
  ["M9", 330.480, 43.200],
  ["M9", 330.480, 45.200],
  ["M9", 330.480, 47.200],
  ["M9", 330.480, 49.200],
  ["M9", 330.480, 51.200],
  ["M9", 330.480, 78.400],
  ["M9", 330.480, 80.400],
  ["M9", 330.480, 82.400],
  ["M9", 330.480, 84.400],
  ["M9", 330.480, 86.400],
  ["M9", 330.480, 88.400],
  ["M9", 330.480, 90.400],
  ["M9", 330.480, 92.400],
  ["M9", 330.480, 94.400],
  ["M9", 330.480, 121.600],
  ["M9", 330.480, 123.600],
  ["M9", 330.480, 125.600],
  ["M9", 330.480, 127.600],
  ["M9", 330.480, 129.600],
  ["M9", 330.480, 131.600],
  ["M9", 330.480, 133.600],
  ["M9", 330.480, 135.600],
  ["M9", 330.480, 137.600],
  ["M9", 330.480, 164.800],
  ["M9", 330.480, 166.800],
  ["M9", 330.480, 168.800],
  ["M9", 330.480, 170.800],
  ["M9", 330.480, 172.800],
  ["M9", 330.480, 174.800],
  ["M9", 330.480, 176.800],
  ["M9", 330.480, 178.800],
  ["M9", 330.480, 180.800],
  ["M9", 330.480, 208.000],
  ["M9", 330.480, 210.000],
  ["M9", 330.480, 212.000],
  ["M9", 330.480, 214.000],
  ["M9", 330.480, 216.000],
  ["M9", 330.480, 218.000],
  ["M9", 330.480, 220.000],
  ["M9", 330.480, 222.000],
  ["M9", 330.480, 224.000],
  ["M9", 330.480, 251.200],
  ["M9", 330.480, 253.200],
  ["M9", 330.480, 255.200],
  ["M9", 330.480, 257.200],
  ["M9", 330.480, 259.200],
  ["M9", 330.480, 261.200],
  ["M9", 330.480, 263.200],
  ["M9", 330.480, 265.200],
  ["M9", 330.480, 267.200],
  ["M9", 330.480, 294.400],
  ["M9", 330.480, 296.400],
  ["M9", 330.480, 298.400],
  ["M9", 330.480, 300.400],
  ["M9", 330.480, 302.400],
  ["M9", 330.480, 304.400],
  ["M9", 330.480, 306.400],
  ["M9", 330.480, 308.400],
  ["M9", 330.480, 310.400],
  ["M9", 373.680, 35.200],
  ["M9", 373.680, 37.200],
  ["M9", 373.680, 39.200],
  ["M9", 373.680, 41.200],
  ["M9", 373.680, 43.200],
  ["M9", 373.680, 45.200],
  ["M9", 373.680, 47.200],
  ["M9", 373.680, 49.200],
  ["M9", 373.680, 51.200],
  ["M9", 373.680, 78.400],
  ["M9", 373.680, 80.400],
  ["M9", 373.680, 82.400],
  ["M9", 373.680, 84.400],
  ["M9", 373.680, 86.400],
  ["M9", 373.680, 88.400],
  ["M9", 373.680, 90.400],
  ["M9", 373.680, 92.400],
  ["M9", 373.680, 94.400],
  ["M9", 373.680, 121.600],
  ["M9", 373.680, 123.600],
  ["M9", 373.680, 125.600],
  ["M9", 373.680, 127.600],
  ["M9", 373.680, 129.600],
  ["M9", 373.680, 131.600],
  ["M9", 373.680, 133.600],
  ["M9", 373.680, 135.600],
  ["M9", 373.680, 137.600],
  ["M9", 373.680, 164.800],
  ["M9", 373.680, 166.800],
  ["M9", 373.680, 168.800],
  ["M9", 373.680, 170.800],
  ["M9", 373.680, 172.800],
  ["M9", 373.680, 174.800],
  ["M9", 373.680, 176.800],
  ["M9", 373.680, 178.800],
  ["M9", 373.680, 180.800],
  ["M9", 373.680, 208.000],
  ["M9", 373.680, 210.000],
  ["M9", 373.680, 212.000],
  ["M9", 373.680, 214.000],
  ["M9", 373.680, 216.000],
  ["M9", 373.680, 218.000],
  ["M9", 373.680, 220.000],
  ["M9", 373.680, 222.000],
  ["M9", 373.680, 224.000],
  ["M9", 373.680, 251.200],
  ["M9", 373.680, 253.200],
  ["M9", 373.680, 255.200],
  ["M9", 373.680, 257.200],
  ["M9", 373.680, 259.200],
  ["M9", 373.680, 261.200],
  ["M9", 373.680, 263.200],
  ["M9", 373.680, 265.200],
  ["M9", 373.680, 267.200],
  ["M9", 373.680, 294.400],
  ["M9", 373.680, 296.400],
  ["M9", 373.680, 298.400],
  ["M9", 373.680, 300.400],
  ["M9", 373.680, 302.400],
  ["M9", 373.680, 304.400],
  ["M9", 373.680, 306.400],
  ["M9", 373.680, 308.400],
  ["M9", 373.680, 310.400],
]

# Review fixes taken back out of the RTL, each caught by a run of the bench
[[fault]]
name = "stale_tag_match"
patch = "tests/cases/stale_tag_match.patch"
fails = "bench:run/test=back_to_back"

[[fault]]
name = "registered_ready"
patch = "tests/cases/registered_ready.patch"
fails = "bench:run/test=backpressure"

[[fault]]
name = "drain_before_flush"
patch = "tests/cases/drain_before_flush.patch"
fails = "bench:run/test=csr_resets"

[[fault]]
name = "toggle_reset_flags"
patch = "tests/cases/toggle_reset_flags.patch"
fails = "bench:run/test=csr_resets"

[[fault]]
name = "merge_loop_depth"
patch = "tests/cases/merge_loop_depth.patch"
fails = "bench:run/test=single_hot"

[[fault]]
name = "ack_in_core_reset"
patch = "tests/cases/ack_in_core_reset.patch"
fails = "bench:run/test=csr_resets"

[[fault]]
name = "async_ready_fall"
patch = "tests/cases/async_ready_fall.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "ready_two_rows"
patch = "tests/cases/ready_two_rows.patch"
fails = "bench:run/test=rotating"

# The count wrap of review case R9 needs 2^32 rows of one group, which no
# bench run reaches, so the accumulator proof catches it
[[fault]]
name = "count_wrap"
patch = "tests/cases/count_wrap.patch"
command = "make formal"
says = "formal: FAIL"
