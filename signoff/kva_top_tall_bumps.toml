# Supply bumps of the portrait top on M9 at a 50 um pitch for each rail, each a 16 um pad over the straps of its rail,
# written by flow/lib/bumps.tcl (make tall-bumps) from the floorplan's grid; no bump stands over the keep-out,
# where its pad would cover no M7 strap
[power]
sources.VDD = [
  ["M9", 39.080, 17.000],
  ["M9", 39.080, 21.000],
  ["M9", 39.080, 25.000],
  ["M9", 39.080, 29.000],
  ["M9", 39.080, 33.000],
  ["M9", 49.080, 17.000],
  ["M9", 49.080, 21.000],
  ["M9", 49.080, 25.000],
  ["M9", 49.080, 29.000],
  ["M9", 49.080, 33.000],
  ["M9", 39.080, 67.000],
  ["M9", 39.080, 71.000],
  ["M9", 39.080, 75.000],
  ["M9", 39.080, 79.000],
  ["M9", 39.080, 83.000],
  ["M9", 49.080, 67.000],
  ["M9", 49.080, 71.000],
  ["M9", 49.080, 75.000],
  ["M9", 49.080, 79.000],
  ["M9", 49.080, 83.000],
  ["M9", 39.080, 117.000],
  ["M9", 39.080, 121.000],
  ["M9", 39.080, 125.000],
  ["M9", 39.080, 129.000],
  ["M9", 39.080, 133.000],
  ["M9", 49.080, 117.000],
  ["M9", 49.080, 121.000],
  ["M9", 49.080, 125.000],
  ["M9", 49.080, 129.000],
  ["M9", 49.080, 133.000],
  ["M9", 39.080, 167.000],
  ["M9", 39.080, 171.000],
  ["M9", 39.080, 175.000],
  ["M9", 39.080, 179.000],
  ["M9", 39.080, 183.000],
  ["M9", 49.080, 167.000],
  ["M9", 49.080, 171.000],
  ["M9", 49.080, 175.000],
  ["M9", 49.080, 179.000],
  ["M9", 49.080, 183.000],
  ["M9", 39.080, 217.000],
  ["M9", 39.080, 221.000],
  ["M9", 39.080, 225.000],
  ["M9", 39.080, 229.000],
  ["M9", 39.080, 233.000],
  ["M9", 49.080, 217.000],
  ["M9", 49.080, 221.000],
  ["M9", 49.080, 225.000],
  ["M9", 49.080, 229.000],
  ["M9", 49.080, 233.000],
  ["M9", 39.080, 267.000],
  ["M9", 39.080, 271.000],
  ["M9", 39.080, 275.000],
  ["M9", 39.080, 279.000],
  ["M9", 39.080, 283.000],
  ["M9", 49.080, 267.000],
  ["M9", 49.080, 271.000],
  ["M9", 49.080, 275.000],
  ["M9", 49.080, 279.000],
  ["M9", 49.080, 283.000],
  ["M9", 89.080, 17.000],
  ["M9", 89.080, 21.000],
  ["M9", 89.080, 25.000],
  ["M9", 89.080, 29.000],
  ["M9", 89.080, 33.000],
  ["M9", 99.080, 17.000],
  ["M9", 99.080, 21.000],
  ["M9", 99.080, 25.000],
  ["M9", 99.080, 29.000],
  ["M9", 99.080, 33.000],
  ["M9", 89.080, 67.000],
  ["M9", 89.080, 71.000],
  ["M9", 89.080, 75.000],
  ["M9", 89.080, 79.000],
  ["M9", 89.080, 83.000],
  ["M9", 99.080, 67.000],
  ["M9", 99.080, 71.000],
  ["M9", 99.080, 75.000],
  ["M9", 99.080, 79.000],
  ["M9", 99.080, 83.000],
  ["M9", 89.080, 117.000],
  ["M9", 89.080, 121.000],
  ["M9", 89.080, 125.000],
  ["M9", 89.080, 129.000],
  ["M9", 89.080, 133.000],
  ["M9", 99.080, 117.000],
  ["M9", 99.080, 121.000],
  ["M9", 99.080, 125.000],
  ["M9", 99.080, 129.000],
  ["M9", 99.080, 133.000],
  ["M9", 89.080, 167.000],
  ["M9", 89.080, 171.000],
  ["M9", 89.080, 175.000],
  ["M9", 89.080, 179.000],
  ["M9", 89.080, 183.000],
  ["M9", 99.080, 167.000],
  ["M9", 99.080, 171.000],
  ["M9", 99.080, 175.000],
  ["M9", 99.080, 179.000],
  ["M9", 99.080, 183.000],
  ["M9", 89.080, 217.000],
  ["M9", 89.080, 221.000],
  ["M9", 89.080, 225.000],
  ["M9", 89.080, 229.000],
  ["M9", 89.080, 233.000],
  ["M9", 99.080, 217.000],
  ["M9", 99.080, 221.000],
  ["M9", 99.080, 225.000],
  ["M9", 99.080, 229.000],
  ["M9", 99.080, 233.000],
  ["M9", 89.080, 267.000],
  ["M9", 89.080, 271.000],
  ["M9", 89.080, 275.000],
  ["M9", 89.080, 279.000],
  ["M9", 89.080, 283.000],
  ["M9", 99.080, 267.000],
  ["M9", 99.080, 271.000],
  ["M9", 99.080, 275.000],
  ["M9", 99.080, 279.000],
  ["M9", 99.080, 283.000],
  ["M9", 139.080, 17.000],
  ["M9", 139.080, 21.000],
  ["M9", 139.080, 25.000],
  ["M9", 139.080, 29.000],
  ["M9", 139.080, 33.000],
  ["M9", 149.080, 17.000],
  ["M9", 149.080, 21.000],
  ["M9", 149.080, 25.000],
  ["M9", 149.080, 29.000],
  ["M9", 149.080, 33.000],
  ["M9", 139.080, 67.000],
  ["M9", 139.080, 71.000],
  ["M9", 139.080, 75.000],
  ["M9", 139.080, 79.000],
  ["M9", 139.080, 83.000],
  ["M9", 149.080, 67.000],
  ["M9", 149.080, 71.000],
  ["M9", 149.080, 75.000],
  ["M9", 149.080, 79.000],
  ["M9", 149.080, 83.000],
  ["M9", 139.080, 117.000],
  ["M9", 139.080, 121.000],
  ["M9", 139.080, 125.000],
  ["M9", 139.080, 129.000],
  ["M9", 139.080, 133.000],
  ["M9", 149.080, 117.000],
  ["M9", 149.080, 121.000],
  ["M9", 149.080, 125.000],
  ["M9", 149.080, 129.000],
  ["M9", 149.080, 133.000],
  ["M9", 139.080, 167.000],
  ["M9", 139.080, 171.000],
  ["M9", 139.080, 175.000],
  ["M9", 139.080, 179.000],
  ["M9", 139.080, 183.000],
  ["M9", 149.080, 167.000],
  ["M9", 149.080, 171.000],
  ["M9", 149.080, 175.000],
  ["M9", 149.080, 179.000],
  ["M9", 149.080, 183.000],
  ["M9", 139.080, 217.000],
  ["M9", 139.080, 221.000],
  ["M9", 139.080, 225.000],
  ["M9", 139.080, 229.000],
  ["M9", 139.080, 233.000],
  ["M9", 149.080, 217.000],
  ["M9", 149.080, 221.000],
  ["M9", 149.080, 225.000],
  ["M9", 149.080, 229.000],
  ["M9", 149.080, 233.000],
  ["M9", 139.080, 267.000],
  ["M9", 139.080, 271.000],
  ["M9", 139.080, 275.000],
  ["M9", 139.080, 279.000],
  ["M9", 139.080, 283.000],
  ["M9", 149.080, 267.000],
  ["M9", 149.080, 271.000],
  ["M9", 149.080, 275.000],
  ["M9", 149.080, 279.000],
  ["M9", 149.080, 283.000],
  ["M9", 189.080, 17.000],
  ["M9", 189.080, 21.000],
  ["M9", 189.080, 25.000],
  ["M9", 189.080, 29.000],
  ["M9", 189.080, 33.000],
  ["M9", 199.080, 17.000],
  ["M9", 199.080, 21.000],
  ["M9", 199.080, 25.000],
  ["M9", 199.080, 29.000],
  ["M9", 199.080, 33.000],
  ["M9", 189.080, 67.000],
  ["M9", 189.080, 71.000],
  ["M9", 189.080, 75.000],
  ["M9", 189.080, 79.000],
  ["M9", 189.080, 83.000],
  ["M9", 199.080, 67.000],
  ["M9", 199.080, 71.000],
  ["M9", 199.080, 75.000],
  ["M9", 199.080, 79.000],
  ["M9", 199.080, 83.000],
  ["M9", 189.080, 117.000],
  ["M9", 189.080, 121.000],
  ["M9", 189.080, 125.000],
  ["M9", 189.080, 129.000],
  ["M9", 189.080, 133.000],
  ["M9", 199.080, 117.000],
  ["M9", 199.080, 121.000],
  ["M9", 199.080, 125.000],
  ["M9", 199.080, 129.000],
  ["M9", 199.080, 133.000],
  ["M9", 189.080, 167.000],
  ["M9", 189.080, 171.000],
  ["M9", 189.080, 175.000],
  ["M9", 189.080, 179.000],
  ["M9", 189.080, 183.000],
  ["M9", 199.080, 167.000],
  ["M9", 199.080, 171.000],
  ["M9", 199.080, 175.000],
  ["M9", 199.080, 179.000],
  ["M9", 199.080, 183.000],
  ["M9", 189.080, 217.000],
  ["M9", 189.080, 221.000],
  ["M9", 189.080, 225.000],
  ["M9", 189.080, 229.000],
  ["M9", 189.080, 233.000],
  ["M9", 199.080, 217.000],
  ["M9", 199.080, 221.000],
  ["M9", 199.080, 225.000],
  ["M9", 199.080, 229.000],
  ["M9", 199.080, 233.000],
  ["M9", 189.080, 267.000],
  ["M9", 189.080, 271.000],
  ["M9", 189.080, 275.000],
  ["M9", 189.080, 279.000],
  ["M9", 189.080, 283.000],
  ["M9", 199.080, 267.000],
  ["M9", 199.080, 271.000],
  ["M9", 199.080, 275.000],
  ["M9", 199.080, 279.000],
  ["M9", 199.080, 283.000],
  ["M9", 239.080, 17.000],
  ["M9", 239.080, 21.000],
  ["M9", 239.080, 25.000],
  ["M9", 239.080, 29.000],
  ["M9", 239.080, 33.000],
  ["M9", 249.080, 17.000],
  ["M9", 249.080, 21.000],
  ["M9", 249.080, 25.000],
  ["M9", 249.080, 29.000],
  ["M9", 249.080, 33.000],
  ["M9", 239.080, 67.000],
  ["M9", 239.080, 71.000],
  ["M9", 239.080, 75.000],
  ["M9", 239.080, 79.000],
  ["M9", 239.080, 83.000],
  ["M9", 249.080, 67.000],
  ["M9", 249.080, 71.000],
  ["M9", 249.080, 75.000],
  ["M9", 249.080, 79.000],
  ["M9", 249.080, 83.000],
  ["M9", 239.080, 117.000],
  ["M9", 239.080, 121.000],
  ["M9", 239.080, 125.000],
  ["M9", 239.080, 129.000],
  ["M9", 239.080, 133.000],
  ["M9", 249.080, 117.000],
  ["M9", 249.080, 121.000],
  ["M9", 249.080, 125.000],
  ["M9", 249.080, 129.000],
  ["M9", 249.080, 133.000],
  ["M9", 239.080, 167.000],
  ["M9", 239.080, 171.000],
  ["M9", 239.080, 175.000],
  ["M9", 239.080, 179.000],
  ["M9", 239.080, 183.000],
  ["M9", 249.080, 167.000],
  ["M9", 249.080, 171.000],
  ["M9", 249.080, 175.000],
  ["M9", 249.080, 179.000],
  ["M9", 249.080, 183.000],
  ["M9", 239.080, 217.000],
  ["M9", 239.080, 221.000],
  ["M9", 239.080, 225.000],
  ["M9", 239.080, 229.000],
  ["M9", 239.080, 233.000],
  ["M9", 249.080, 217.000],
  ["M9", 249.080, 221.000],
  ["M9", 249.080, 225.000],
  ["M9", 249.080, 229.000],
  ["M9", 249.080, 233.000],
]
sources.VSS = [
  ["M9", 16.080, 42.000],
  ["M9", 16.080, 46.000],
  ["M9", 16.080, 50.000],
  ["M9", 16.080, 54.000],
  ["M9", 16.080, 58.000],
  ["M9", 26.080, 42.000],
  ["M9", 26.080, 46.000],
  ["M9", 26.080, 50.000],
  ["M9", 26.080, 54.000],
  ["M9", 26.080, 58.000],
  ["M9", 16.080, 92.000],
  ["M9", 16.080, 96.000],
  ["M9", 16.080, 100.000],
  ["M9", 16.080, 104.000],
  ["M9", 16.080, 108.000],
  ["M9", 26.080, 92.000],
  ["M9", 26.080, 96.000],
  ["M9", 26.080, 100.000],
  ["M9", 26.080, 104.000],
  ["M9", 26.080, 108.000],
  ["M9", 16.080, 142.000],
  ["M9", 16.080, 146.000],
  ["M9", 16.080, 150.000],
  ["M9", 16.080, 154.000],
  ["M9", 16.080, 158.000],
  ["M9", 26.080, 142.000],
  ["M9", 26.080, 146.000],
  ["M9", 26.080, 150.000],
  ["M9", 26.080, 154.000],
  ["M9", 26.080, 158.000],
  ["M9", 16.080, 192.000],
  ["M9", 16.080, 196.000],
  ["M9", 16.080, 200.000],
  ["M9", 16.080, 204.000],
  ["M9", 16.080, 208.000],
  ["M9", 26.080, 192.000],
  ["M9", 26.080, 196.000],
  ["M9", 26.080, 200.000],
  ["M9", 26.080, 204.000],
  ["M9", 26.080, 208.000],
  ["M9", 16.080, 242.000],
  ["M9", 16.080, 246.000],
  ["M9", 16.080, 250.000],
  ["M9", 16.080, 254.000],
  ["M9", 16.080, 258.000],
  ["M9", 26.080, 242.000],
  ["M9", 26.080, 246.000],
  ["M9", 26.080, 250.000],
  ["M9", 26.080, 254.000],
  ["M9", 26.080, 258.000],
  ["M9", 16.080, 292.000],
  ["M9", 16.080, 296.000],
  ["M9", 16.080, 300.000],
  ["M9", 16.080, 304.000],
  ["M9", 16.080, 308.000],
  ["M9", 26.080, 292.000],
  ["M9", 26.080, 296.000],
  ["M9", 26.080, 300.000],
  ["M9", 26.080, 304.000],
  ["M9", 26.080, 308.000],
  ["M9", 66.080, 42.000],
  ["M9", 66.080, 46.000],
  ["M9", 66.080, 50.000],
  ["M9", 66.080, 54.000],
  ["M9", 66.080, 58.000],
  ["M9", 76.080, 42.000],
  ["M9", 76.080, 46.000],
  ["M9", 76.080, 50.000],
  ["M9", 76.080, 54.000],
  ["M9", 76.080, 58.000],
  ["M9", 66.080, 92.000],
  ["M9", 66.080, 96.000],
  ["M9", 66.080, 100.000],
  ["M9", 66.080, 104.000],
  ["M9", 66.080, 108.000],
  ["M9", 76.080, 92.000],
  ["M9", 76.080, 96.000],
  ["M9", 76.080, 100.000],
  ["M9", 76.080, 104.000],
  ["M9", 76.080, 108.000],
  ["M9", 66.080, 142.000],
  ["M9", 66.080, 146.000],
  ["M9", 66.080, 150.000],
  ["M9", 66.080, 154.000],
  ["M9", 66.080, 158.000],
  ["M9", 76.080, 142.000],
  ["M9", 76.080, 146.000],
  ["M9", 76.080, 150.000],
  ["M9", 76.080, 154.000],
  ["M9", 76.080, 158.000],
  ["M9", 66.080, 192.000],
  ["M9", 66.080, 196.000],
  ["M9", 66.080, 200.000],
  ["M9", 66.080, 204.000],
  ["M9", 66.080, 208.000],
  ["M9", 76.080, 192.000],
  ["M9", 76.080, 196.000],
  ["M9", 76.080, 200.000],
  ["M9", 76.080, 204.000],
  ["M9", 76.080, 208.000],
  ["M9", 66.080, 242.000],
  ["M9", 66.080, 246.000],
  ["M9", 66.080, 250.000],
  ["M9", 66.080, 254.000],
  ["M9", 66.080, 258.000],
  ["M9", 76.080, 242.000],
  ["M9", 76.080, 246.000],
  ["M9", 76.080, 250.000],
  ["M9", 76.080, 254.000],
  ["M9", 76.080, 258.000],
  ["M9", 66.080, 292.000],
  ["M9", 66.080, 296.000],
  ["M9", 66.080, 300.000],
  ["M9", 66.080, 304.000],
  ["M9", 66.080, 308.000],
  ["M9", 76.080, 292.000],
  ["M9", 76.080, 296.000],
  ["M9", 76.080, 300.000],
  ["M9", 76.080, 304.000],
  ["M9", 76.080, 308.000],
  ["M9", 116.080, 42.000],
  ["M9", 116.080, 46.000],
  ["M9", 116.080, 50.000],
  ["M9", 116.080, 54.000],
  ["M9", 116.080, 58.000],
  ["M9", 126.080, 42.000],
  ["M9", 126.080, 46.000],
  ["M9", 126.080, 50.000],
  ["M9", 126.080, 54.000],
  ["M9", 126.080, 58.000],
  ["M9", 116.080, 92.000],
  ["M9", 116.080, 96.000],
  ["M9", 116.080, 100.000],
  ["M9", 116.080, 104.000],
  ["M9", 116.080, 108.000],
  ["M9", 126.080, 92.000],
  ["M9", 126.080, 96.000],
  ["M9", 126.080, 100.000],
  ["M9", 126.080, 104.000],
  ["M9", 126.080, 108.000],
  ["M9", 116.080, 142.000],
  ["M9", 116.080, 146.000],
  ["M9", 116.080, 150.000],
  ["M9", 116.080, 154.000],
  ["M9", 116.080, 158.000],
  ["M9", 126.080, 142.000],
  ["M9", 126.080, 146.000],
  ["M9", 126.080, 150.000],
  ["M9", 126.080, 154.000],
  ["M9", 126.080, 158.000],
  ["M9", 116.080, 192.000],
  ["M9", 116.080, 196.000],
  ["M9", 116.080, 200.000],
  ["M9", 116.080, 204.000],
  ["M9", 116.080, 208.000],
  ["M9", 126.080, 192.000],
  ["M9", 126.080, 196.000],
  ["M9", 126.080, 200.000],
  ["M9", 126.080, 204.000],
  ["M9", 126.080, 208.000],
  ["M9", 116.080, 242.000],
  ["M9", 116.080, 246.000],
  ["M9", 116.080, 250.000],
  ["M9", 116.080, 254.000],
  ["M9", 116.080, 258.000],
  ["M9", 126.080, 242.000],
  ["M9", 126.080, 246.000],
  ["M9", 126.080, 250.000],
  ["M9", 126.080, 254.000],
  ["M9", 126.080, 258.000],
  ["M9", 116.080, 292.000],
  ["M9", 116.080, 296.000],
  ["M9", 116.080, 300.000],
  ["M9", 116.080, 304.000],
  ["M9", 116.080, 308.000],
  ["M9", 126.080, 292.000],
  ["M9", 126.080, 296.000],
  ["M9", 126.080, 300.000],
  ["M9", 126.080, 304.000],
  ["M9", 126.080, 308.000],
  ["M9", 166.080, 42.000],
  ["M9", 166.080, 46.000],
  ["M9", 166.080, 50.000],
  ["M9", 166.080, 54.000],
  ["M9", 166.080, 58.000],
  ["M9", 176.080, 42.000],
  ["M9", 176.080, 46.000],
  ["M9", 176.080, 50.000],
  ["M9", 176.080, 54.000],
  ["M9", 176.080, 58.000],
  ["M9", 166.080, 92.000],
  ["M9", 166.080, 96.000],
  ["M9", 166.080, 100.000],
  ["M9", 166.080, 104.000],
  ["M9", 166.080, 108.000],
  ["M9", 176.080, 92.000],
  ["M9", 176.080, 96.000],
  ["M9", 176.080, 100.000],
  ["M9", 176.080, 104.000],
  ["M9", 176.080, 108.000],
  ["M9", 166.080, 142.000],
  ["M9", 166.080, 146.000],
  ["M9", 166.080, 150.000],
  ["M9", 166.080, 154.000],
  ["M9", 166.080, 158.000],
  ["M9", 176.080, 142.000],
  ["M9", 176.080, 146.000],
  ["M9", 176.080, 150.000],
  ["M9", 176.080, 154.000],
  ["M9", 176.080, 158.000],
  ["M9", 166.080, 192.000],
  ["M9", 166.080, 196.000],
  ["M9", 166.080, 200.000],
  ["M9", 166.080, 204.000],
  ["M9", 166.080, 208.000],
  ["M9", 176.080, 192.000],
  ["M9", 176.080, 196.000],
  ["M9", 176.080, 200.000],
  ["M9", 176.080, 204.000],
  ["M9", 176.080, 208.000],
  ["M9", 166.080, 242.000],
  ["M9", 166.080, 246.000],
  ["M9", 166.080, 250.000],
  ["M9", 166.080, 254.000],
  ["M9", 166.080, 258.000],
  ["M9", 176.080, 242.000],
  ["M9", 176.080, 246.000],
  ["M9", 176.080, 250.000],
  ["M9", 176.080, 254.000],
  ["M9", 176.080, 258.000],
  ["M9", 166.080, 292.000],
  ["M9", 166.080, 296.000],
  ["M9", 166.080, 300.000],
  ["M9", 166.080, 304.000],
  ["M9", 166.080, 308.000],
  ["M9", 176.080, 292.000],
  ["M9", 176.080, 296.000],
  ["M9", 176.080, 300.000],
  ["M9", 176.080, 304.000],
  ["M9", 176.080, 308.000],
  ["M9", 216.080, 42.000],
  ["M9", 216.080, 46.000],
  ["M9", 216.080, 50.000],
  ["M9", 216.080, 54.000],
  ["M9", 216.080, 58.000],
  ["M9", 226.080, 42.000],
  ["M9", 226.080, 46.000],
  ["M9", 226.080, 50.000],
  ["M9", 226.080, 54.000],
  ["M9", 226.080, 58.000],
  ["M9", 216.080, 92.000],
  ["M9", 216.080, 96.000],
  ["M9", 216.080, 100.000],
  ["M9", 216.080, 104.000],
  ["M9", 216.080, 108.000],
  ["M9", 226.080, 92.000],
  ["M9", 226.080, 96.000],
  ["M9", 226.080, 100.000],
  ["M9", 226.080, 104.000],
  ["M9", 226.080, 108.000],
  ["M9", 216.080, 142.000],
  ["M9", 216.080, 146.000],
  ["M9", 216.080, 150.000],
  ["M9", 216.080, 154.000],
  ["M9", 216.080, 158.000],
  ["M9", 226.080, 142.000],
  ["M9", 226.080, 146.000],
  ["M9", 226.080, 150.000],
  ["M9", 226.080, 154.000],
  ["M9", 226.080, 158.000],
  ["M9", 216.080, 192.000],
  ["M9", 216.080, 196.000],
  ["M9", 216.080, 200.000],
  ["M9", 216.080, 204.000],
  ["M9", 216.080, 208.000],
  ["M9", 226.080, 192.000],
  ["M9", 226.080, 196.000],
  ["M9", 226.080, 200.000],
  ["M9", 226.080, 204.000],
  ["M9", 226.080, 208.000],
]
