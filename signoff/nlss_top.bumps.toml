# feed points of the top's grid: a bump array at a 50.0 um pitch over the die, VDD and VSS
# alternating, each bump on the M9 straps of its supply under its 16.0 um pad; written by
# make bumps-nlss_top from the floorplan
[power]
sources.VDD = [
  ["M9", 32.500, 21.000],
  ["M9", 32.500, 25.000],
  ["M9", 32.500, 29.000],
  ["M9", 22.500, 21.000],
  ["M9", 22.500, 25.000],
  ["M9", 22.500, 29.000],
  ["M9", 132.500, 21.000],
  ["M9", 132.500, 25.000],
  ["M9", 132.500, 29.000],
  ["M9", 122.500, 21.000],
  ["M9", 122.500, 25.000],
  ["M9", 122.500, 29.000],
  ["M9", 232.500, 21.000],
  ["M9", 232.500, 25.000],
  ["M9", 232.500, 29.000],
  ["M9", 222.500, 21.000],
  ["M9", 222.500, 25.000],
  ["M9", 222.500, 29.000],
  ["M9", 332.500, 21.000],
  ["M9", 332.500, 25.000],
  ["M9", 332.500, 29.000],
  ["M9", 322.500, 21.000],
  ["M9", 322.500, 25.000],
  ["M9", 322.500, 29.000],
  ["M9", 82.500, 71.000],
  ["M9", 82.500, 75.000],
  ["M9", 82.500, 79.000],
  ["M9", 72.500, 71.000],
  ["M9", 72.500, 75.000],
  ["M9", 72.500, 79.000],
  ["M9", 182.500, 71.000],
  ["M9", 182.500, 75.000],
  ["M9", 182.500, 79.000],
  ["M9", 172.500, 71.000],
  ["M9", 172.500, 75.000],
  ["M9", 172.500, 79.000],
  ["M9", 282.500, 71.000],
  ["M9", 282.500, 75.000],
  ["M9", 282.500, 79.000],
  ["M9", 272.500, 71.000],
  ["M9", 272.500, 75.000],
  ["M9", 272.500, 79.000],
  ["M9", 382.500, 71.000],
  ["M9", 382.500, 75.000],
  ["M9", 382.500, 79.000],
  ["M9", 372.500, 71.000],
  ["M9", 372.500, 75.000],
  ["M9", 372.500, 79.000],
  ["M9", 32.500, 121.000],
  ["M9", 32.500, 125.000],
  ["M9", 32.500, 129.000],
  ["M9", 22.500, 121.000],
  ["M9", 22.500, 125.000],
  ["M9", 22.500, 129.000],
  ["M9", 132.500, 121.000],
  ["M9", 132.500, 125.000],
  ["M9", 132.500, 129.000],
  ["M9", 122.500, 121.000],
  ["M9", 122.500, 125.000],
  ["M9", 122.500, 129.000],
  ["M9", 232.500, 121.000],
  ["M9", 232.500, 125.000],
  ["M9", 232.500, 129.000],
  ["M9", 222.500, 121.000],
  ["M9", 222.500, 125.000],
  ["M9", 222.500, 129.000],
  ["M9", 332.500, 121.000],
  ["M9", 332.500, 125.000],
  ["M9", 332.500, 129.000],
  ["M9", 322.500, 121.000],
  ["M9", 322.500, 125.000],
  ["M9", 322.500, 129.000],
  ["M9", 82.500, 171.000],
  ["M9", 82.500, 175.000],
  ["M9", 82.500, 179.000],
  ["M9", 72.500, 171.000],
  ["M9", 72.500, 175.000],
  ["M9", 72.500, 179.000],
  ["M9", 182.500, 171.000],
  ["M9", 182.500, 175.000],
  ["M9", 182.500, 179.000],
  ["M9", 172.500, 171.000],
  ["M9", 172.500, 175.000],
  ["M9", 172.500, 179.000],
  ["M9", 282.500, 171.000],
  ["M9", 282.500, 175.000],
  ["M9", 282.500, 179.000],
  ["M9", 272.500, 171.000],
  ["M9", 272.500, 175.000],
  ["M9", 272.500, 179.000],
  ["M9", 382.500, 171.000],
  ["M9", 382.500, 175.000],
  ["M9", 382.500, 179.000],
  ["M9", 372.500, 171.000],
  ["M9", 372.500, 175.000],
  ["M9", 372.500, 179.000],
]
sources.VSS = [
  ["M9", 77.500, 21.000],
  ["M9", 77.500, 25.000],
  ["M9", 77.500, 29.000],
  ["M9", 67.500, 21.000],
  ["M9", 67.500, 25.000],
  ["M9", 67.500, 29.000],
  ["M9", 177.500, 21.000],
  ["M9", 177.500, 25.000],
  ["M9", 177.500, 29.000],
  ["M9", 167.500, 21.000],
  ["M9", 167.500, 25.000],
  ["M9", 167.500, 29.000],
  ["M9", 277.500, 21.000],
  ["M9", 277.500, 25.000],
  ["M9", 277.500, 29.000],
  ["M9", 267.500, 21.000],
  ["M9", 267.500, 25.000],
  ["M9", 267.500, 29.000],
  ["M9", 377.500, 21.000],
  ["M9", 377.500, 25.000],
  ["M9", 377.500, 29.000],
  ["M9", 367.500, 21.000],
  ["M9", 367.500, 25.000],
  ["M9", 367.500, 29.000],
  ["M9", 27.500, 71.000],
  ["M9", 27.500, 75.000],
  ["M9", 27.500, 79.000],
  ["M9", 17.500, 71.000],
  ["M9", 17.500, 75.000],
  ["M9", 17.500, 79.000],
  ["M9", 127.500, 71.000],
  ["M9", 127.500, 75.000],
  ["M9", 127.500, 79.000],
  ["M9", 117.500, 71.000],
  ["M9", 117.500, 75.000],
  ["M9", 117.500, 79.000],
  ["M9", 227.500, 71.000],
  ["M9", 227.500, 75.000],
  ["M9", 227.500, 79.000],
  ["M9", 217.500, 71.000],
  ["M9", 217.500, 75.000],
  ["M9", 217.500, 79.000],
  ["M9", 327.500, 71.000],
  ["M9", 327.500, 75.000],
  ["M9", 327.500, 79.000],
  ["M9", 317.500, 71.000],
  ["M9", 317.500, 75.000],
  ["M9", 317.500, 79.000],
  ["M9", 77.500, 121.000],
  ["M9", 77.500, 125.000],
  ["M9", 77.500, 129.000],
  ["M9", 67.500, 121.000],
  ["M9", 67.500, 125.000],
  ["M9", 67.500, 129.000],
  ["M9", 177.500, 121.000],
  ["M9", 177.500, 125.000],
  ["M9", 177.500, 129.000],
  ["M9", 167.500, 121.000],
  ["M9", 167.500, 125.000],
  ["M9", 167.500, 129.000],
  ["M9", 277.500, 121.000],
  ["M9", 277.500, 125.000],
  ["M9", 277.500, 129.000],
  ["M9", 267.500, 121.000],
  ["M9", 267.500, 125.000],
  ["M9", 267.500, 129.000],
  ["M9", 377.500, 121.000],
  ["M9", 377.500, 125.000],
  ["M9", 377.500, 129.000],
  ["M9", 367.500, 121.000],
  ["M9", 367.500, 125.000],
  ["M9", 367.500, 129.000],
  ["M9", 27.500, 171.000],
  ["M9", 27.500, 175.000],
  ["M9", 27.500, 179.000],
  ["M9", 17.500, 171.000],
  ["M9", 17.500, 175.000],
  ["M9", 17.500, 179.000],
  ["M9", 127.500, 171.000],
  ["M9", 127.500, 175.000],
  ["M9", 127.500, 179.000],
  ["M9", 117.500, 171.000],
  ["M9", 117.500, 175.000],
  ["M9", 117.500, 179.000],
  ["M9", 227.500, 171.000],
  ["M9", 227.500, 175.000],
  ["M9", 227.500, 179.000],
  ["M9", 217.500, 171.000],
  ["M9", 217.500, 175.000],
  ["M9", 217.500, 179.000],
  ["M9", 327.500, 171.000],
  ["M9", 327.500, 175.000],
  ["M9", 327.500, 179.000],
  ["M9", 317.500, 171.000],
  ["M9", 317.500, 175.000],
  ["M9", 317.500, 179.000],
]
