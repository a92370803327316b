# Fruitage-KVA engine top
include = "signoff/kva_top.limits.toml"
design = "design.json"
patience = 4

# The routed bank's views
[vars]
bank = "build/kva_bank"

[files]
synth = "build/kva_top/synth.v"
def = "build/kva_top/final.def"
gds = "build/kva_top/final.gds"

# Supply bumps on M9 at a 50 um pitch for each rail, each a 16 um pad over the straps of its rail,
# written by flow/lib/bumps.tcl (make pnr-bumps)
[power]
sources.VDD = [
  ["M9", 29.080, 17.000],
  ["M9", 29.080, 21.000],
  ["M9", 29.080, 25.000],
  ["M9", 29.080, 29.000],
  ["M9", 29.080, 33.000],
  ["M9", 39.080, 17.000],
  ["M9", 39.080, 21.000],
  ["M9", 39.080, 25.000],
  ["M9", 39.080, 29.000],
  ["M9", 39.080, 33.000],
  ["M9", 29.080, 67.000],
  ["M9", 29.080, 71.000],
  ["M9", 29.080, 75.000],
  ["M9", 29.080, 79.000],
  ["M9", 29.080, 83.000],
  ["M9", 39.080, 67.000],
  ["M9", 39.080, 71.000],
  ["M9", 39.080, 75.000],
  ["M9", 39.080, 79.000],
  ["M9", 39.080, 83.000],
  ["M9", 29.080, 117.000],
  ["M9", 29.080, 121.000],
  ["M9", 29.080, 125.000],
  ["M9", 29.080, 129.000],
  ["M9", 29.080, 133.000],
  ["M9", 39.080, 117.000],
  ["M9", 39.080, 121.000],
  ["M9", 39.080, 125.000],
  ["M9", 39.080, 129.000],
  ["M9", 39.080, 133.000],
  ["M9", 29.080, 167.000],
  ["M9", 29.080, 171.000],
  ["M9", 29.080, 175.000],
  ["M9", 29.080, 179.000],
  ["M9", 29.080, 183.000],
  ["M9", 39.080, 167.000],
  ["M9", 39.080, 171.000],
  ["M9", 39.080, 175.000],
  ["M9", 39.080, 179.000],
  ["M9", 39.080, 183.000],
  ["M9", 29.080, 217.000],
  ["M9", 29.080, 221.000],
  ["M9", 29.080, 225.000],
  ["M9", 29.080, 229.000],
  ["M9", 29.080, 233.000],
  ["M9", 39.080, 217.000],
  ["M9", 39.080, 221.000],
  ["M9", 39.080, 225.000],
  ["M9", 39.080, 229.000],
  ["M9", 39.080, 233.000],
  ["M9", 79.080, 17.000],
  ["M9", 79.080, 21.000],
  ["M9", 79.080, 25.000],
  ["M9", 79.080, 29.000],
  ["M9", 79.080, 33.000],
  ["M9", 89.080, 17.000],
  ["M9", 89.080, 21.000],
  ["M9", 89.080, 25.000],
  ["M9", 89.080, 29.000],
  ["M9", 89.080, 33.000],
  ["M9", 79.080, 67.000],
  ["M9", 79.080, 71.000],
  ["M9", 79.080, 75.000],
  ["M9", 79.080, 79.000],
  ["M9", 79.080, 83.000],
  ["M9", 89.080, 67.000],
  ["M9", 89.080, 71.000],
  ["M9", 89.080, 75.000],
  ["M9", 89.080, 79.000],
  ["M9", 89.080, 83.000],
  ["M9", 79.080, 117.000],
  ["M9", 79.080, 121.000],
  ["M9", 79.080, 125.000],
  ["M9", 79.080, 129.000],
  ["M9", 79.080, 133.000],
  ["M9", 89.080, 117.000],
  ["M9", 89.080, 121.000],
  ["M9", 89.080, 125.000],
  ["M9", 89.080, 129.000],
  ["M9", 89.080, 133.000],
  ["M9", 79.080, 167.000],
  ["M9", 79.080, 171.000],
  ["M9", 79.080, 175.000],
  ["M9", 79.080, 179.000],
  ["M9", 79.080, 183.000],
  ["M9", 89.080, 167.000],
  ["M9", 89.080, 171.000],
  ["M9", 89.080, 175.000],
  ["M9", 89.080, 179.000],
  ["M9", 89.080, 183.000],
  ["M9", 79.080, 217.000],
  ["M9", 79.080, 221.000],
  ["M9", 79.080, 225.000],
  ["M9", 79.080, 229.000],
  ["M9", 79.080, 233.000],
  ["M9", 89.080, 217.000],
  ["M9", 89.080, 221.000],
  ["M9", 89.080, 225.000],
  ["M9", 89.080, 229.000],
  ["M9", 89.080, 233.000],
  ["M9", 129.080, 17.000],
  ["M9", 129.080, 21.000],
  ["M9", 129.080, 25.000],
  ["M9", 129.080, 29.000],
  ["M9", 129.080, 33.000],
  ["M9", 139.080, 17.000],
  ["M9", 139.080, 21.000],
  ["M9", 139.080, 25.000],
  ["M9", 139.080, 29.000],
  ["M9", 139.080, 33.000],
  ["M9", 129.080, 67.000],
  ["M9", 129.080, 71.000],
  ["M9", 129.080, 75.000],
  ["M9", 129.080, 79.000],
  ["M9", 129.080, 83.000],
  ["M9", 139.080, 67.000],
  ["M9", 139.080, 71.000],
  ["M9", 139.080, 75.000],
  ["M9", 139.080, 79.000],
  ["M9", 139.080, 83.000],
  ["M9", 129.080, 117.000],
  ["M9", 129.080, 121.000],
  ["M9", 129.080, 125.000],
  ["M9", 129.080, 129.000],
  ["M9", 129.080, 133.000],
  ["M9", 139.080, 117.000],
  ["M9", 139.080, 121.000],
  ["M9", 139.080, 125.000],
  ["M9", 139.080, 129.000],
  ["M9", 139.080, 133.000],
  ["M9", 129.080, 167.000],
  ["M9", 129.080, 171.000],
  ["M9", 129.080, 175.000],
  ["M9", 129.080, 179.000],
  ["M9", 129.080, 183.000],
  ["M9", 139.080, 167.000],
  ["M9", 139.080, 171.000],
  ["M9", 139.080, 175.000],
  ["M9", 139.080, 179.000],
  ["M9", 139.080, 183.000],
  ["M9", 129.080, 217.000],
  ["M9", 129.080, 221.000],
  ["M9", 129.080, 225.000],
  ["M9", 129.080, 229.000],
  ["M9", 129.080, 233.000],
  ["M9", 139.080, 217.000],
  ["M9", 139.080, 221.000],
  ["M9", 139.080, 225.000],
  ["M9", 139.080, 229.000],
  ["M9", 139.080, 233.000],
  ["M9", 179.080, 17.000],
  ["M9", 179.080, 21.000],
  ["M9", 179.080, 25.000],
  ["M9", 179.080, 29.000],
  ["M9", 179.080, 33.000],
  ["M9", 189.080, 17.000],
  ["M9", 189.080, 21.000],
  ["M9", 189.080, 25.000],
  ["M9", 189.080, 29.000],
  ["M9", 189.080, 33.000],
  ["M9", 179.080, 67.000],
  ["M9", 179.080, 71.000],
  ["M9", 179.080, 75.000],
  ["M9", 179.080, 79.000],
  ["M9", 179.080, 83.000],
  ["M9", 189.080, 67.000],
  ["M9", 189.080, 71.000],
  ["M9", 189.080, 75.000],
  ["M9", 189.080, 79.000],
  ["M9", 189.080, 83.000],
  ["M9", 179.080, 117.000],
  ["M9", 179.080, 121.000],
  ["M9", 179.080, 125.000],
  ["M9", 179.080, 129.000],
  ["M9", 179.080, 133.000],
  ["M9", 189.080, 117.000],
  ["M9", 189.080, 121.000],
  ["M9", 189.080, 125.000],
  ["M9", 189.080, 129.000],
  ["M9", 189.080, 133.000],
  ["M9", 179.080, 167.000],
  ["M9", 179.080, 171.000],
  ["M9", 179.080, 175.000],
  ["M9", 179.080, 179.000],
  ["M9", 179.080, 183.000],
  ["M9", 189.080, 167.000],
  ["M9", 189.080, 171.000],
  ["M9", 189.080, 175.000],
  ["M9", 189.080, 179.000],
  ["M9", 189.080, 183.000],
  ["M9", 179.080, 217.000],
  ["M9", 179.080, 221.000],
  ["M9", 179.080, 225.000],
  ["M9", 179.080, 229.000],
  ["M9", 179.080, 233.000],
  ["M9", 189.080, 217.000],
  ["M9", 189.080, 221.000],
  ["M9", 189.080, 225.000],
  ["M9", 189.080, 229.000],
  ["M9", 189.080, 233.000],
  ["M9", 229.080, 17.000],
  ["M9", 229.080, 21.000],
  ["M9", 229.080, 25.000],
  ["M9", 229.080, 29.000],
  ["M9", 229.080, 33.000],
  ["M9", 239.080, 17.000],
  ["M9", 239.080, 21.000],
  ["M9", 239.080, 25.000],
  ["M9", 239.080, 29.000],
  ["M9", 239.080, 33.000],
  ["M9", 229.080, 67.000],
  ["M9", 229.080, 71.000],
  ["M9", 229.080, 75.000],
  ["M9", 229.080, 79.000],
  ["M9", 229.080, 83.000],
  ["M9", 239.080, 67.000],
  ["M9", 239.080, 71.000],
  ["M9", 239.080, 75.000],
  ["M9", 239.080, 79.000],
  ["M9", 239.080, 83.000],
  ["M9", 229.080, 117.000],
  ["M9", 229.080, 121.000],
  ["M9", 229.080, 125.000],
  ["M9", 229.080, 129.000],
  ["M9", 229.080, 133.000],
  ["M9", 239.080, 117.000],
  ["M9", 239.080, 121.000],
  ["M9", 239.080, 125.000],
  ["M9", 239.080, 129.000],
  ["M9", 239.080, 133.000],
  ["M9", 229.080, 167.000],
  ["M9", 229.080, 171.000],
  ["M9", 229.080, 175.000],
  ["M9", 229.080, 179.000],
  ["M9", 229.080, 183.000],
  ["M9", 239.080, 167.000],
  ["M9", 239.080, 171.000],
  ["M9", 239.080, 175.000],
  ["M9", 239.080, 179.000],
  ["M9", 239.080, 183.000],
  ["M9", 229.080, 217.000],
  ["M9", 229.080, 221.000],
  ["M9", 229.080, 225.000],
  ["M9", 229.080, 229.000],
  ["M9", 229.080, 233.000],
  ["M9", 239.080, 217.000],
  ["M9", 239.080, 221.000],
  ["M9", 239.080, 225.000],
  ["M9", 239.080, 229.000],
  ["M9", 239.080, 233.000],
  ["M9", 279.080, 17.000],
  ["M9", 279.080, 21.000],
  ["M9", 279.080, 25.000],
  ["M9", 279.080, 29.000],
  ["M9", 279.080, 33.000],
  ["M9", 289.080, 17.000],
  ["M9", 289.080, 21.000],
  ["M9", 289.080, 25.000],
  ["M9", 289.080, 29.000],
  ["M9", 289.080, 33.000],
  ["M9", 279.080, 67.000],
  ["M9", 279.080, 71.000],
  ["M9", 279.080, 75.000],
  ["M9", 279.080, 79.000],
  ["M9", 279.080, 83.000],
  ["M9", 289.080, 67.000],
  ["M9", 289.080, 71.000],
  ["M9", 289.080, 75.000],
  ["M9", 289.080, 79.000],
  ["M9", 289.080, 83.000],
  ["M9", 279.080, 117.000],
  ["M9", 279.080, 121.000],
  ["M9", 279.080, 125.000],
  ["M9", 279.080, 129.000],
  ["M9", 279.080, 133.000],
  ["M9", 289.080, 117.000],
  ["M9", 289.080, 121.000],
  ["M9", 289.080, 125.000],
  ["M9", 289.080, 129.000],
  ["M9", 289.080, 133.000],
  ["M9", 279.080, 167.000],
  ["M9", 279.080, 171.000],
  ["M9", 279.080, 175.000],
  ["M9", 279.080, 179.000],
  ["M9", 279.080, 183.000],
  ["M9", 289.080, 167.000],
  ["M9", 289.080, 171.000],
  ["M9", 289.080, 175.000],
  ["M9", 289.080, 179.000],
  ["M9", 289.080, 183.000],
  ["M9", 279.080, 217.000],
  ["M9", 279.080, 221.000],
  ["M9", 279.080, 225.000],
  ["M9", 279.080, 229.000],
  ["M9", 279.080, 233.000],
  ["M9", 289.080, 217.000],
  ["M9", 289.080, 221.000],
  ["M9", 289.080, 225.000],
  ["M9", 289.080, 229.000],
  ["M9", 289.080, 233.000],
]
sources.VSS = [
  ["M9", 6.080, 42.000],
  ["M9", 6.080, 46.000],
  ["M9", 6.080, 50.000],
  ["M9", 6.080, 54.000],
  ["M9", 6.080, 58.000],
  ["M9", 16.080, 42.000],
  ["M9", 16.080, 46.000],
  ["M9", 16.080, 50.000],
  ["M9", 16.080, 54.000],
  ["M9", 16.080, 58.000],
  ["M9", 6.080, 92.000],
  ["M9", 6.080, 96.000],
  ["M9", 6.080, 100.000],
  ["M9", 6.080, 104.000],
  ["M9", 6.080, 108.000],
  ["M9", 16.080, 92.000],
  ["M9", 16.080, 96.000],
  ["M9", 16.080, 100.000],
  ["M9", 16.080, 104.000],
  ["M9", 16.080, 108.000],
  ["M9", 6.080, 142.000],
  ["M9", 6.080, 146.000],
  ["M9", 6.080, 150.000],
  ["M9", 6.080, 154.000],
  ["M9", 6.080, 158.000],
  ["M9", 16.080, 142.000],
  ["M9", 16.080, 146.000],
  ["M9", 16.080, 150.000],
  ["M9", 16.080, 154.000],
  ["M9", 16.080, 158.000],
  ["M9", 6.080, 192.000],
  ["M9", 6.080, 196.000],
  ["M9", 6.080, 200.000],
  ["M9", 6.080, 204.000],
  ["M9", 6.080, 208.000],
  ["M9", 16.080, 192.000],
  ["M9", 16.080, 196.000],
  ["M9", 16.080, 200.000],
  ["M9", 16.080, 204.000],
  ["M9", 16.080, 208.000],
  ["M9", 6.080, 242.000],
  ["M9", 6.080, 246.000],
  ["M9", 6.080, 250.000],
  ["M9", 6.080, 254.000],
  ["M9", 6.080, 258.000],
  ["M9", 16.080, 242.000],
  ["M9", 16.080, 246.000],
  ["M9", 16.080, 250.000],
  ["M9", 16.080, 254.000],
  ["M9", 16.080, 258.000],
  ["M9", 56.080, 42.000],
  ["M9", 56.080, 46.000],
  ["M9", 56.080, 50.000],
  ["M9", 56.080, 54.000],
  ["M9", 56.080, 58.000],
  ["M9", 66.080, 42.000],
  ["M9", 66.080, 46.000],
  ["M9", 66.080, 50.000],
  ["M9", 66.080, 54.000],
  ["M9", 66.080, 58.000],
  ["M9", 56.080, 92.000],
  ["M9", 56.080, 96.000],
  ["M9", 56.080, 100.000],
  ["M9", 56.080, 104.000],
  ["M9", 56.080, 108.000],
  ["M9", 66.080, 92.000],
  ["M9", 66.080, 96.000],
  ["M9", 66.080, 100.000],
  ["M9", 66.080, 104.000],
  ["M9", 66.080, 108.000],
  ["M9", 56.080, 142.000],
  ["M9", 56.080, 146.000],
  ["M9", 56.080, 150.000],
  ["M9", 56.080, 154.000],
  ["M9", 56.080, 158.000],
  ["M9", 66.080, 142.000],
  ["M9", 66.080, 146.000],
  ["M9", 66.080, 150.000],
  ["M9", 66.080, 154.000],
  ["M9", 66.080, 158.000],
  ["M9", 56.080, 192.000],
  ["M9", 56.080, 196.000],
  ["M9", 56.080, 200.000],
  ["M9", 56.080, 204.000],
  ["M9", 56.080, 208.000],
  ["M9", 66.080, 192.000],
  ["M9", 66.080, 196.000],
  ["M9", 66.080, 200.000],
  ["M9", 66.080, 204.000],
  ["M9", 66.080, 208.000],
  ["M9", 56.080, 242.000],
  ["M9", 56.080, 246.000],
  ["M9", 56.080, 250.000],
  ["M9", 56.080, 254.000],
  ["M9", 56.080, 258.000],
  ["M9", 66.080, 242.000],
  ["M9", 66.080, 246.000],
  ["M9", 66.080, 250.000],
  ["M9", 66.080, 254.000],
  ["M9", 66.080, 258.000],
  ["M9", 106.080, 42.000],
  ["M9", 106.080, 46.000],
  ["M9", 106.080, 50.000],
  ["M9", 106.080, 54.000],
  ["M9", 106.080, 58.000],
  ["M9", 116.080, 42.000],
  ["M9", 116.080, 46.000],
  ["M9", 116.080, 50.000],
  ["M9", 116.080, 54.000],
  ["M9", 116.080, 58.000],
  ["M9", 106.080, 92.000],
  ["M9", 106.080, 96.000],
  ["M9", 106.080, 100.000],
  ["M9", 106.080, 104.000],
  ["M9", 106.080, 108.000],
  ["M9", 116.080, 92.000],
  ["M9", 116.080, 96.000],
  ["M9", 116.080, 100.000],
  ["M9", 116.080, 104.000],
  ["M9", 116.080, 108.000],
  ["M9", 106.080, 142.000],
  ["M9", 106.080, 146.000],
  ["M9", 106.080, 150.000],
  ["M9", 106.080, 154.000],
  ["M9", 106.080, 158.000],
  ["M9", 116.080, 142.000],
  ["M9", 116.080, 146.000],
  ["M9", 116.080, 150.000],
  ["M9", 116.080, 154.000],
  ["M9", 116.080, 158.000],
  ["M9", 106.080, 192.000],
  ["M9", 106.080, 196.000],
  ["M9", 106.080, 200.000],
  ["M9", 106.080, 204.000],
  ["M9", 106.080, 208.000],
  ["M9", 116.080, 192.000],
  ["M9", 116.080, 196.000],
  ["M9", 116.080, 200.000],
  ["M9", 116.080, 204.000],
  ["M9", 116.080, 208.000],
  ["M9", 106.080, 242.000],
  ["M9", 106.080, 246.000],
  ["M9", 106.080, 250.000],
  ["M9", 106.080, 254.000],
  ["M9", 106.080, 258.000],
  ["M9", 116.080, 242.000],
  ["M9", 116.080, 246.000],
  ["M9", 116.080, 250.000],
  ["M9", 116.080, 254.000],
  ["M9", 116.080, 258.000],
  ["M9", 156.080, 42.000],
  ["M9", 156.080, 46.000],
  ["M9", 156.080, 50.000],
  ["M9", 156.080, 54.000],
  ["M9", 156.080, 58.000],
  ["M9", 166.080, 42.000],
  ["M9", 166.080, 46.000],
  ["M9", 166.080, 50.000],
  ["M9", 166.080, 54.000],
  ["M9", 166.080, 58.000],
  ["M9", 156.080, 92.000],
  ["M9", 156.080, 96.000],
  ["M9", 156.080, 100.000],
  ["M9", 156.080, 104.000],
  ["M9", 156.080, 108.000],
  ["M9", 166.080, 92.000],
  ["M9", 166.080, 96.000],
  ["M9", 166.080, 100.000],
  ["M9", 166.080, 104.000],
  ["M9", 166.080, 108.000],
  ["M9", 156.080, 142.000],
  ["M9", 156.080, 146.000],
  ["M9", 156.080, 150.000],
  ["M9", 156.080, 154.000],
  ["M9", 156.080, 158.000],
  ["M9", 166.080, 142.000],
  ["M9", 166.080, 146.000],
  ["M9", 166.080, 150.000],
  ["M9", 166.080, 154.000],
  ["M9", 166.080, 158.000],
  ["M9", 156.080, 192.000],
  ["M9", 156.080, 196.000],
  ["M9", 156.080, 200.000],
  ["M9", 156.080, 204.000],
  ["M9", 156.080, 208.000],
  ["M9", 166.080, 192.000],
  ["M9", 166.080, 196.000],
  ["M9", 166.080, 200.000],
  ["M9", 166.080, 204.000],
  ["M9", 166.080, 208.000],
  ["M9", 156.080, 242.000],
  ["M9", 156.080, 246.000],
  ["M9", 156.080, 250.000],
  ["M9", 156.080, 254.000],
  ["M9", 156.080, 258.000],
  ["M9", 166.080, 242.000],
  ["M9", 166.080, 246.000],
  ["M9", 166.080, 250.000],
  ["M9", 166.080, 254.000],
  ["M9", 166.080, 258.000],
  ["M9", 206.080, 42.000],
  ["M9", 206.080, 46.000],
  ["M9", 206.080, 50.000],
  ["M9", 206.080, 54.000],
  ["M9", 206.080, 58.000],
  ["M9", 216.080, 42.000],
  ["M9", 216.080, 46.000],
  ["M9", 216.080, 50.000],
  ["M9", 216.080, 54.000],
  ["M9", 216.080, 58.000],
  ["M9", 206.080, 92.000],
  ["M9", 206.080, 96.000],
  ["M9", 206.080, 100.000],
  ["M9", 206.080, 104.000],
  ["M9", 206.080, 108.000],
  ["M9", 216.080, 92.000],
  ["M9", 216.080, 96.000],
  ["M9", 216.080, 100.000],
  ["M9", 216.080, 104.000],
  ["M9", 216.080, 108.000],
  ["M9", 206.080, 142.000],
  ["M9", 206.080, 146.000],
  ["M9", 206.080, 150.000],
  ["M9", 206.080, 154.000],
  ["M9", 206.080, 158.000],
  ["M9", 216.080, 142.000],
  ["M9", 216.080, 146.000],
  ["M9", 216.080, 150.000],
  ["M9", 216.080, 154.000],
  ["M9", 216.080, 158.000],
  ["M9", 206.080, 192.000],
  ["M9", 206.080, 196.000],
  ["M9", 206.080, 200.000],
  ["M9", 206.080, 204.000],
  ["M9", 206.080, 208.000],
  ["M9", 216.080, 192.000],
  ["M9", 216.080, 196.000],
  ["M9", 216.080, 200.000],
  ["M9", 216.080, 204.000],
  ["M9", 216.080, 208.000],
  ["M9", 206.080, 242.000],
  ["M9", 206.080, 246.000],
  ["M9", 206.080, 250.000],
  ["M9", 206.080, 254.000],
  ["M9", 206.080, 258.000],
  ["M9", 216.080, 242.000],
  ["M9", 216.080, 246.000],
  ["M9", 216.080, 250.000],
  ["M9", 216.080, 254.000],
  ["M9", 216.080, 258.000],
  ["M9", 256.080, 42.000],
  ["M9", 256.080, 46.000],
  ["M9", 256.080, 50.000],
  ["M9", 256.080, 54.000],
  ["M9", 256.080, 58.000],
  ["M9", 266.080, 42.000],
  ["M9", 266.080, 46.000],
  ["M9", 266.080, 50.000],
  ["M9", 266.080, 54.000],
  ["M9", 266.080, 58.000],
  ["M9", 256.080, 92.000],
  ["M9", 256.080, 96.000],
  ["M9", 256.080, 100.000],
  ["M9", 256.080, 104.000],
  ["M9", 256.080, 108.000],
  ["M9", 266.080, 92.000],
  ["M9", 266.080, 96.000],
  ["M9", 266.080, 100.000],
  ["M9", 266.080, 104.000],
  ["M9", 266.080, 108.000],
  ["M9", 256.080, 142.000],
  ["M9", 256.080, 146.000],
  ["M9", 256.080, 150.000],
  ["M9", 256.080, 154.000],
  ["M9", 256.080, 158.000],
  ["M9", 266.080, 142.000],
  ["M9", 266.080, 146.000],
  ["M9", 266.080, 150.000],
  ["M9", 266.080, 154.000],
  ["M9", 266.080, 158.000],
  ["M9", 256.080, 192.000],
  ["M9", 256.080, 196.000],
  ["M9", 256.080, 200.000],
  ["M9", 256.080, 204.000],
  ["M9", 256.080, 208.000],
  ["M9", 266.080, 192.000],
  ["M9", 266.080, 196.000],
  ["M9", 266.080, 200.000],
  ["M9", 266.080, 204.000],
  ["M9", 266.080, 208.000],
  ["M9", 256.080, 242.000],
  ["M9", 256.080, 246.000],
  ["M9", 256.080, 250.000],
  ["M9", 256.080, 254.000],
  ["M9", 256.080, 258.000],
  ["M9", 266.080, 242.000],
  ["M9", 266.080, 246.000],
  ["M9", 266.080, 250.000],
  ["M9", 266.080, 254.000],
  ["M9", 266.080, 258.000],
  ["M9", 306.080, 42.000],
  ["M9", 306.080, 46.000],
  ["M9", 306.080, 50.000],
  ["M9", 306.080, 54.000],
  ["M9", 306.080, 58.000],
  ["M9", 316.080, 42.000],
  ["M9", 316.080, 46.000],
  ["M9", 316.080, 50.000],
  ["M9", 316.080, 54.000],
  ["M9", 316.080, 58.000],
  ["M9", 306.080, 92.000],
  ["M9", 306.080, 96.000],
  ["M9", 306.080, 100.000],
  ["M9", 306.080, 104.000],
  ["M9", 306.080, 108.000],
  ["M9", 316.080, 92.000],
  ["M9", 316.080, 96.000],
  ["M9", 316.080, 100.000],
  ["M9", 316.080, 104.000],
  ["M9", 316.080, 108.000],
  ["M9", 306.080, 142.000],
  ["M9", 306.080, 146.000],
  ["M9", 306.080, 150.000],
  ["M9", 306.080, 154.000],
  ["M9", 306.080, 158.000],
  ["M9", 316.080, 142.000],
  ["M9", 316.080, 146.000],
  ["M9", 316.080, 150.000],
  ["M9", 316.080, 154.000],
  ["M9", 316.080, 158.000],
  ["M9", 306.080, 192.000],
  ["M9", 306.080, 196.000],
  ["M9", 306.080, 200.000],
  ["M9", 306.080, 204.000],
  ["M9", 306.080, 208.000],
  ["M9", 316.080, 192.000],
  ["M9", 316.080, 196.000],
  ["M9", 316.080, 200.000],
  ["M9", 316.080, 204.000],
  ["M9", 316.080, 208.000],
  ["M9", 306.080, 242.000],
  ["M9", 306.080, 246.000],
  ["M9", 306.080, 250.000],
  ["M9", 306.080, 254.000],
  ["M9", 306.080, 258.000],
  ["M9", 316.080, 242.000],
  ["M9", 316.080, 246.000],
  ["M9", 316.080, 250.000],
  ["M9", 316.080, 254.000],
  ["M9", 316.080, 258.000],
]

# Speed, power and area of release 2.0 at 1 GHz
# Area stays within release 1.1 (R15), and power within its energy per cycle,
# the R15 figure times 1000/900.
# Logic power is the level's own: the total less its memories and, at the top, its banks.
[[goal]]
figure = "period_ns"
max = 1.0  # R18: 1.111

[[goal]]
figure = "power_mw"
max = 209.8133  # R15: 188.832

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 10.9248  # R15: 9.8323

[[goal]]
figure = "cell_area_um2"
max = 4843.72  # R15: 4843.72


# Crossing and reset runs at the clk period and at the other 0.5% step.
# At four clk cycles per reg_clk cycle every reg_clk edge of a run at 1.000 ns
# lands at one offset in the clk cycle, so the bench's own runs of these tests
# use 0.995 or 1.005 ns, and these runs give each test the other periods.
[[extra_bench]]
top = "kva_tb"
files = ["tb/kva_model.sv", "tb/kva_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=registers",
  "+test=registers +period_ns=0.995",
  "+test=reset_core",
  "+test=reset_core +period_ns=1.005",
  "+test=reset_xfer +reset=rst_n",
  "+test=reset_xfer +reset=rst_n +period_ns=0.995",
  "+test=reset_xfer +reset=reg_rst_n +seed=2",
  "+test=reset_xfer +reset=reg_rst_n +seed=2 +period_ns=1.005",
  "+test=reset_xfer +reset=both +seed=3",
  "+test=reset_xfer +reset=both +seed=3 +period_ns=0.995",
]

# Sweep status with the sweep emits of bank 0 held back
[[extra_bench]]
top = "kva_sweep_status_tb"
files = ["tb/kva_model.sv", "tests/mutants/kva_sweep_status_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=sweep_status"]

[[mode]]
name = "func"
sdc = ["constraints/kva_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kva_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "kva_bank"
lef = "$bank/kva_bank.lef"
gds = "$bank/final.gds"
lib = { slow = "$bank/kva_bank_ss.lib", fast = "$bank/kva_bank_ff.lib", typical = "$bank/kva_bank_tt.lib" }

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement; the chains are tested by the scan shift simulation"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in the domains it resets"

# Register handshake: the request and acknowledge levels each pass a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_core.acknowledge_level"]
modes = ["func"]
reason = "four-phase handshake levels between reg_clk and clk"

# The payload is held stable while its level is high and sampled only behind the synchronized level
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_address", "u_reg_port.request_write", "u_reg_port.request_data"]
to = ["u_reg_core.address", "u_reg_core.data", "u_reg_core.state"]
modes = ["func"]
reason = "request payload held in reg_clk flops from before the request level rises until the acknowledge is seen; the core samples it when it serves the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data"]
to = ["u_reg_port.reg_rdata"]
modes = ["func"]
reason = "read data held in a clk register while the acknowledge level is high; the port captures it when the synchronized acknowledge rises"

# Scan inputs in the functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "in the functional mode scan_en holds every scan flop on its functional input, so no scan data is captured"
