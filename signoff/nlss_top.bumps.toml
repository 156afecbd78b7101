# feed points of the top's grid: a bump array at a 50.0 um pitch over the die, VDD and VSS
# alternating, each bump on the M9 straps of its supply under its 16.0 um pad; written by
# make bumps-nlss_top from the floorplan
[power]
sources.VDD = [
  ["M9", 32.500, 21.000],
  ["M9", 32.500, 25.000],
  ["M9", 32.500, 29.000],
  ["M9", 27.500, 21.000],
  ["M9", 27.500, 25.000],
  ["M9", 27.500, 29.000],
  ["M9", 22.500, 21.000],
  ["M9", 22.500, 25.000],
  ["M9", 22.500, 29.000],
  ["M9", 17.500, 21.000],
  ["M9", 17.500, 25.000],
  ["M9", 17.500, 29.000],
  ["M9", 132.500, 21.000],
  ["M9", 132.500, 25.000],
  ["M9", 132.500, 29.000],
  ["M9", 127.500, 21.000],
  ["M9", 127.500, 25.000],
  ["M9", 127.500, 29.000],
  ["M9", 122.500, 21.000],
  ["M9", 122.500, 25.000],
  ["M9", 122.500, 29.000],
  ["M9", 117.500, 21.000],
  ["M9", 117.500, 25.000],
  ["M9", 117.500, 29.000],
  ["M9", 232.500, 21.000],
  ["M9", 232.500, 25.000],
  ["M9", 232.500, 29.000],
  ["M9", 227.500, 21.000],
  ["M9", 227.500, 25.000],
  ["M9", 227.500, 29.000],
  ["M9", 222.500, 21.000],
  ["M9", 222.500, 25.000],
  ["M9", 222.500, 29.000],
  ["M9", 217.500, 21.000],
  ["M9", 217.500, 25.000],
  ["M9", 217.500, 29.000],
  ["M9", 332.500, 21.000],
  ["M9", 332.500, 25.000],
  ["M9", 332.500, 29.000],
  ["M9", 327.500, 21.000],
  ["M9", 327.500, 25.000],
  ["M9", 327.500, 29.000],
  ["M9", 322.500, 21.000],
  ["M9", 322.500, 25.000],
  ["M9", 322.500, 29.000],
  ["M9", 317.500, 21.000],
  ["M9", 317.500, 25.000],
  ["M9", 317.500, 29.000],
  ["M9", 82.500, 71.000],
  ["M9", 82.500, 75.000],
  ["M9", 82.500, 79.000],
  ["M9", 77.500, 71.000],
  ["M9", 77.500, 75.000],
  ["M9", 77.500, 79.000],
  ["M9", 72.500, 71.000],
  ["M9", 72.500, 75.000],
  ["M9", 72.500, 79.000],
  ["M9", 67.500, 71.000],
  ["M9", 67.500, 75.000],
  ["M9", 67.500, 79.000],
  ["M9", 182.500, 71.000],
  ["M9", 182.500, 75.000],
  ["M9", 182.500, 79.000],
  ["M9", 177.500, 71.000],
  ["M9", 177.500, 75.000],
  ["M9", 177.500, 79.000],
  ["M9", 172.500, 71.000],
  ["M9", 172.500, 75.000],
  ["M9", 172.500, 79.000],
  ["M9", 167.500, 71.000],
  ["M9", 167.500, 75.000],
  ["M9", 167.500, 79.000],
  ["M9", 282.500, 71.000],
  ["M9", 282.500, 75.000],
  ["M9", 282.500, 79.000],
  ["M9", 277.500, 71.000],
  ["M9", 277.500, 75.000],
  ["M9", 277.500, 79.000],
  ["M9", 272.500, 71.000],
  ["M9", 272.500, 75.000],
  ["M9", 272.500, 79.000],
  ["M9", 267.500, 71.000],
  ["M9", 267.500, 75.000],
  ["M9", 267.500, 79.000],
  ["M9", 382.500, 71.000],
  ["M9", 382.500, 75.000],
  ["M9", 382.500, 79.000],
  ["M9", 377.500, 71.000],
  ["M9", 377.500, 75.000],
  ["M9", 377.500, 79.000],
  ["M9", 372.500, 71.000],
  ["M9", 372.500, 75.000],
  ["M9", 372.500, 79.000],
  ["M9", 367.500, 71.000],
  ["M9", 367.500, 75.000],
  ["M9", 367.500, 79.000],
  ["M9", 32.500, 121.000],
  ["M9", 32.500, 125.000],
  ["M9", 32.500, 129.000],
  ["M9", 27.500, 121.000],
  ["M9", 27.500, 125.000],
  ["M9", 27.500, 129.000],
  ["M9", 22.500, 121.000],
  ["M9", 22.500, 125.000],
  ["M9", 22.500, 129.000],
  ["M9", 17.500, 121.000],
  ["M9", 17.500, 125.000],
  ["M9", 17.500, 129.000],
  ["M9", 132.500, 121.000],
  ["M9", 132.500, 125.000],
  ["M9", 132.500, 129.000],
  ["M9", 127.500, 121.000],
  ["M9", 127.500, 125.000],
  ["M9", 127.500, 129.000],
  ["M9", 122.500, 121.000],
  ["M9", 122.500, 125.000],
  ["M9", 122.500, 129.000],
  ["M9", 117.500, 121.000],
  ["M9", 117.500, 125.000],
  ["M9", 117.500, 129.000],
  ["M9", 232.500, 121.000],
  ["M9", 232.500, 125.000],
  ["M9", 232.500, 129.000],
  ["M9", 227.500, 121.000],
  ["M9", 227.500, 125.000],
  ["M9", 227.500, 129.000],
  ["M9", 222.500, 121.000],
  ["M9", 222.500, 125.000],
  ["M9", 222.500, 129.000],
  ["M9", 217.500, 121.000],
  ["M9", 217.500, 125.000],
  ["M9", 217.500, 129.000],
  ["M9", 332.500, 121.000],
  ["M9", 332.500, 125.000],
  ["M9", 332.500, 129.000],
  ["M9", 327.500, 121.000],
  ["M9", 327.500, 125.000],
  ["M9", 327.500, 129.000],
  ["M9", 322.500, 121.000],
  ["M9", 322.500, 125.000],
  ["M9", 322.500, 129.000],
  ["M9", 317.500, 121.000],
  ["M9", 317.500, 125.000],
  ["M9", 317.500, 129.000],
  ["M9", 82.500, 171.000],
  ["M9", 82.500, 175.000],
  ["M9", 82.500, 179.000],
  ["M9", 77.500, 171.000],
  ["M9", 77.500, 175.000],
  ["M9", 77.500, 179.000],
  ["M9", 72.500, 171.000],
  ["M9", 72.500, 175.000],
  ["M9", 72.500, 179.000],
  ["M9", 67.500, 171.000],
  ["M9", 67.500, 175.000],
  ["M9", 67.500, 179.000],
  ["M9", 182.500, 171.000],
  ["M9", 182.500, 175.000],
  ["M9", 182.500, 179.000],
  ["M9", 177.500, 171.000],
  ["M9", 177.500, 175.000],
  ["M9", 177.500, 179.000],
  ["M9", 172.500, 171.000],
  ["M9", 172.500, 175.000],
  ["M9", 172.500, 179.000],
  ["M9", 167.500, 171.000],
  ["M9", 167.500, 175.000],
  ["M9", 167.500, 179.000],
  ["M9", 282.500, 171.000],
  ["M9", 282.500, 175.000],
  ["M9", 282.500, 179.000],
  ["M9", 277.500, 171.000],
  ["M9", 277.500, 175.000],
  ["M9", 277.500, 179.000],
  ["M9", 272.500, 171.000],
  ["M9", 272.500, 175.000],
  ["M9", 272.500, 179.000],
  ["M9", 267.500, 171.000],
  ["M9", 267.500, 175.000],
  ["M9", 267.500, 179.000],
  ["M9", 382.500, 171.000],
  ["M9", 382.500, 175.000],
  ["M9", 382.500, 179.000],
  ["M9", 377.500, 171.000],
  ["M9", 377.500, 175.000],
  ["M9", 377.500, 179.000],
  ["M9", 372.500, 171.000],
  ["M9", 372.500, 175.000],
  ["M9", 372.500, 179.000],
  ["M9", 367.500, 171.000],
  ["M9", 367.500, 175.000],
  ["M9", 367.500, 179.000],
]
sources.VSS = [
  ["M9", 80.000, 21.000],
  ["M9", 80.000, 25.000],
  ["M9", 80.000, 29.000],
  ["M9", 75.000, 21.000],
  ["M9", 75.000, 25.000],
  ["M9", 75.000, 29.000],
  ["M9", 70.000, 21.000],
  ["M9", 70.000, 25.000],
  ["M9", 70.000, 29.000],
  ["M9", 180.000, 21.000],
  ["M9", 180.000, 25.000],
  ["M9", 180.000, 29.000],
  ["M9", 175.000, 21.000],
  ["M9", 175.000, 25.000],
  ["M9", 175.000, 29.000],
  ["M9", 170.000, 21.000],
  ["M9", 170.000, 25.000],
  ["M9", 170.000, 29.000],
  ["M9", 280.000, 21.000],
  ["M9", 280.000, 25.000],
  ["M9", 280.000, 29.000],
  ["M9", 275.000, 21.000],
  ["M9", 275.000, 25.000],
  ["M9", 275.000, 29.000],
  ["M9", 270.000, 21.000],
  ["M9", 270.000, 25.000],
  ["M9", 270.000, 29.000],
  ["M9", 380.000, 21.000],
  ["M9", 380.000, 25.000],
  ["M9", 380.000, 29.000],
  ["M9", 375.000, 21.000],
  ["M9", 375.000, 25.000],
  ["M9", 375.000, 29.000],
  ["M9", 370.000, 21.000],
  ["M9", 370.000, 25.000],
  ["M9", 370.000, 29.000],
  ["M9", 30.000, 71.000],
  ["M9", 30.000, 75.000],
  ["M9", 30.000, 79.000],
  ["M9", 25.000, 71.000],
  ["M9", 25.000, 75.000],
  ["M9", 25.000, 79.000],
  ["M9", 20.000, 71.000],
  ["M9", 20.000, 75.000],
  ["M9", 20.000, 79.000],
  ["M9", 130.000, 71.000],
  ["M9", 130.000, 75.000],
  ["M9", 130.000, 79.000],
  ["M9", 125.000, 71.000],
  ["M9", 125.000, 75.000],
  ["M9", 125.000, 79.000],
  ["M9", 120.000, 71.000],
  ["M9", 120.000, 75.000],
  ["M9", 120.000, 79.000],
  ["M9", 230.000, 71.000],
  ["M9", 230.000, 75.000],
  ["M9", 230.000, 79.000],
  ["M9", 225.000, 71.000],
  ["M9", 225.000, 75.000],
  ["M9", 225.000, 79.000],
  ["M9", 220.000, 71.000],
  ["M9", 220.000, 75.000],
  ["M9", 220.000, 79.000],
  ["M9", 330.000, 71.000],
  ["M9", 330.000, 75.000],
  ["M9", 330.000, 79.000],
  ["M9", 325.000, 71.000],
  ["M9", 325.000, 75.000],
  ["M9", 325.000, 79.000],
  ["M9", 320.000, 71.000],
  ["M9", 320.000, 75.000],
  ["M9", 320.000, 79.000],
  ["M9", 80.000, 121.000],
  ["M9", 80.000, 125.000],
  ["M9", 80.000, 129.000],
  ["M9", 75.000, 121.000],
  ["M9", 75.000, 125.000],
  ["M9", 75.000, 129.000],
  ["M9", 70.000, 121.000],
  ["M9", 70.000, 125.000],
  ["M9", 70.000, 129.000],
  ["M9", 180.000, 121.000],
  ["M9", 180.000, 125.000],
  ["M9", 180.000, 129.000],
  ["M9", 175.000, 121.000],
  ["M9", 175.000, 125.000],
  ["M9", 175.000, 129.000],
  ["M9", 170.000, 121.000],
  ["M9", 170.000, 125.000],
  ["M9", 170.000, 129.000],
  ["M9", 280.000, 121.000],
  ["M9", 280.000, 125.000],
  ["M9", 280.000, 129.000],
  ["M9", 275.000, 121.000],
  ["M9", 275.000, 125.000],
  ["M9", 275.000, 129.000],
  ["M9", 270.000, 121.000],
  ["M9", 270.000, 125.000],
  ["M9", 270.000, 129.000],
  ["M9", 380.000, 121.000],
  ["M9", 380.000, 125.000],
  ["M9", 380.000, 129.000],
  ["M9", 375.000, 121.000],
  ["M9", 375.000, 125.000],
  ["M9", 375.000, 129.000],
  ["M9", 370.000, 121.000],
  ["M9", 370.000, 125.000],
  ["M9", 370.000, 129.000],
  ["M9", 30.000, 171.000],
  ["M9", 30.000, 175.000],
  ["M9", 30.000, 179.000],
  ["M9", 25.000, 171.000],
  ["M9", 25.000, 175.000],
  ["M9", 25.000, 179.000],
  ["M9", 20.000, 171.000],
  ["M9", 20.000, 175.000],
  ["M9", 20.000, 179.000],
  ["M9", 130.000, 171.000],
  ["M9", 130.000, 175.000],
  ["M9", 130.000, 179.000],
  ["M9", 125.000, 171.000],
  ["M9", 125.000, 175.000],
  ["M9", 125.000, 179.000],
  ["M9", 120.000, 171.000],
  ["M9", 120.000, 175.000],
  ["M9", 120.000, 179.000],
  ["M9", 230.000, 171.000],
  ["M9", 230.000, 175.000],
  ["M9", 230.000, 179.000],
  ["M9", 225.000, 171.000],
  ["M9", 225.000, 175.000],
  ["M9", 225.000, 179.000],
  ["M9", 220.000, 171.000],
  ["M9", 220.000, 175.000],
  ["M9", 220.000, 179.000],
  ["M9", 330.000, 171.000],
  ["M9", 330.000, 175.000],
  ["M9", 330.000, 179.000],
  ["M9", 325.000, 171.000],
  ["M9", 325.000, 175.000],
  ["M9", 325.000, 179.000],
  ["M9", 320.000, 171.000],
  ["M9", 320.000, 175.000],
  ["M9", 320.000, 179.000],
]
