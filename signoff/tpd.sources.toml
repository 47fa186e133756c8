# written by scripts/power_sources.py from build/flow/8_final.def
# parent M8 straps 1 um wide at a 21.6 um pitch, the first VDD strap at y = 10.8 um and each VSS strap 2 um above its VDD strap
[power.sources]
VDD = [
  ["M7", 5.248, 10.8],
  ["M7", 5.248, 32.4],
  ["M7", 5.248, 54],
  ["M7", 5.248, 75.6],
  ["M7", 5.248, 97.2],
  ["M7", 5.248, 118.8],
  ["M7", 5.248, 140.4],
  ["M7", 16.048, 10.8],
  ["M7", 16.048, 32.4],
  ["M7", 16.048, 54],
  ["M7", 16.048, 75.6],
  ["M7", 16.048, 97.2],
  ["M7", 16.048, 118.8],
  ["M7", 16.048, 140.4],
  ["M7", 26.848, 10.8],
  ["M7", 26.848, 32.4],
  ["M7", 26.848, 54],
  ["M7", 26.848, 75.6],
  ["M7", 26.848, 97.2],
  ["M7", 26.848, 118.8],
  ["M7", 26.848, 140.4],
  ["M7", 37.648, 10.8],
  ["M7", 37.648, 32.4],
  ["M7", 37.648, 54],
  ["M7", 37.648, 75.6],
  ["M7", 37.648, 97.2],
  ["M7", 37.648, 118.8],
  ["M7", 37.648, 140.4],
  ["M7", 48.448, 10.8],
  ["M7", 48.448, 32.4],
  ["M7", 48.448, 54],
  ["M7", 48.448, 75.6],
  ["M7", 48.448, 97.2],
  ["M7", 48.448, 118.8],
  ["M7", 48.448, 140.4],
  ["M7", 59.248, 10.8],
  ["M7", 59.248, 32.4],
  ["M7", 59.248, 54],
  ["M7", 59.248, 75.6],
  ["M7", 59.248, 97.2],
  ["M7", 59.248, 118.8],
  ["M7", 59.248, 140.4],
  ["M7", 70.048, 10.8],
  ["M7", 70.048, 32.4],
  ["M7", 70.048, 54],
  ["M7", 70.048, 75.6],
  ["M7", 70.048, 97.2],
  ["M7", 70.048, 118.8],
  ["M7", 70.048, 140.4],
  ["M7", 80.848, 10.8],
  ["M7", 80.848, 32.4],
  ["M7", 80.848, 54],
  ["M7", 80.848, 75.6],
  ["M7", 80.848, 97.2],
  ["M7", 80.848, 118.8],
  ["M7", 80.848, 140.4],
  ["M7", 91.648, 10.8],
  ["M7", 91.648, 32.4],
  ["M7", 91.648, 54],
  ["M7", 91.648, 75.6],
  ["M7", 91.648, 97.2],
  ["M7", 91.648, 118.8],
  ["M7", 91.648, 140.4],
  ["M7", 102.448, 10.8],
  ["M7", 102.448, 32.4],
  ["M7", 102.448, 54],
  ["M7", 102.448, 75.6],
  ["M7", 102.448, 97.2],
  ["M7", 102.448, 118.8],
  ["M7", 102.448, 140.4],
  ["M7", 113.248, 10.8],
  ["M7", 113.248, 32.4],
  ["M7", 113.248, 54],
  ["M7", 113.248, 75.6],
  ["M7", 113.248, 97.2],
  ["M7", 113.248, 118.8],
  ["M7", 113.248, 140.4],
  ["M7", 124.048, 10.8],
  ["M7", 124.048, 32.4],
  ["M7", 124.048, 54],
  ["M7", 124.048, 75.6],
  ["M7", 124.048, 97.2],
  ["M7", 124.048, 118.8],
  ["M7", 124.048, 140.4],
  ["M7", 134.848, 10.8],
  ["M7", 134.848, 32.4],
  ["M7", 134.848, 54],
  ["M7", 134.848, 75.6],
  ["M7", 134.848, 97.2],
  ["M7", 134.848, 118.8],
  ["M7", 134.848, 140.4],
  ["M7", 145.648, 10.8],
  ["M7", 145.648, 32.4],
  ["M7", 145.648, 54],
  ["M7", 145.648, 75.6],
  ["M7", 145.648, 97.2],
  ["M7", 145.648, 118.8],
  ["M7", 145.648, 140.4],
  ["M7", 156.448, 10.8],
  ["M7", 156.448, 32.4],
  ["M7", 156.448, 54],
  ["M7", 156.448, 75.6],
  ["M7", 156.448, 97.2],
  ["M7", 156.448, 118.8],
  ["M7", 156.448, 140.4],
  ["M7", 167.248, 10.8],
  ["M7", 167.248, 32.4],
  ["M7", 167.248, 54],
  ["M7", 167.248, 75.6],
  ["M7", 167.248, 97.2],
  ["M7", 167.248, 118.8],
  ["M7", 167.248, 140.4],
  ["M7", 178.048, 10.8],
  ["M7", 178.048, 32.4],
  ["M7", 178.048, 54],
  ["M7", 178.048, 75.6],
  ["M7", 178.048, 97.2],
  ["M7", 178.048, 118.8],
  ["M7", 178.048, 140.4],
  ["M7", 188.848, 10.8],
  ["M7", 188.848, 32.4],
  ["M7", 188.848, 54],
  ["M7", 188.848, 75.6],
  ["M7", 188.848, 97.2],
  ["M7", 188.848, 118.8],
  ["M7", 188.848, 140.4],
  ["M7", 199.648, 10.8],
  ["M7", 199.648, 32.4],
  ["M7", 199.648, 54],
  ["M7", 199.648, 75.6],
  ["M7", 199.648, 97.2],
  ["M7", 199.648, 118.8],
  ["M7", 199.648, 140.4],
  ["M7", 210.448, 10.8],
  ["M7", 210.448, 32.4],
  ["M7", 210.448, 54],
  ["M7", 210.448, 75.6],
  ["M7", 210.448, 97.2],
  ["M7", 210.448, 118.8],
  ["M7", 210.448, 140.4],
  ["M7", 221.248, 10.8],
  ["M7", 221.248, 32.4],
  ["M7", 221.248, 54],
  ["M7", 221.248, 75.6],
  ["M7", 221.248, 97.2],
  ["M7", 221.248, 118.8],
  ["M7", 221.248, 140.4],
  ["M7", 232.048, 10.8],
  ["M7", 232.048, 32.4],
  ["M7", 232.048, 54],
  ["M7", 232.048, 75.6],
  ["M7", 232.048, 97.2],
  ["M7", 232.048, 118.8],
  ["M7", 232.048, 140.4],
  ["M7", 242.848, 10.8],
  ["M7", 242.848, 32.4],
  ["M7", 242.848, 54],
  ["M7", 242.848, 75.6],
  ["M7", 242.848, 97.2],
  ["M7", 242.848, 118.8],
  ["M7", 242.848, 140.4],
  ["M7", 253.648, 10.8],
  ["M7", 253.648, 32.4],
  ["M7", 253.648, 54],
  ["M7", 253.648, 75.6],
  ["M7", 253.648, 97.2],
  ["M7", 253.648, 118.8],
  ["M7", 253.648, 140.4],
  ["M7", 264.448, 10.8],
  ["M7", 264.448, 32.4],
  ["M7", 264.448, 54],
  ["M7", 264.448, 75.6],
  ["M7", 264.448, 97.2],
  ["M7", 264.448, 118.8],
  ["M7", 264.448, 140.4],
  ["M7", 275.248, 10.8],
  ["M7", 275.248, 32.4],
  ["M7", 275.248, 54],
  ["M7", 275.248, 75.6],
  ["M7", 275.248, 97.2],
  ["M7", 275.248, 118.8],
  ["M7", 275.248, 140.4],
  ["M7", 286.048, 10.8],
  ["M7", 286.048, 32.4],
  ["M7", 286.048, 54],
  ["M7", 286.048, 75.6],
  ["M7", 286.048, 97.2],
  ["M7", 286.048, 118.8],
  ["M7", 286.048, 140.4],
]
VSS = [
  ["M7", 4.16, 12.8],
  ["M7", 4.16, 34.4],
  ["M7", 4.16, 56],
  ["M7", 4.16, 77.6],
  ["M7", 4.16, 99.2],
  ["M7", 4.16, 120.8],
  ["M7", 4.16, 142.4],
  ["M7", 14.96, 12.8],
  ["M7", 14.96, 34.4],
  ["M7", 14.96, 56],
  ["M7", 14.96, 77.6],
  ["M7", 14.96, 99.2],
  ["M7", 14.96, 120.8],
  ["M7", 14.96, 142.4],
  ["M7", 25.76, 12.8],
  ["M7", 25.76, 34.4],
  ["M7", 25.76, 56],
  ["M7", 25.76, 77.6],
  ["M7", 25.76, 99.2],
  ["M7", 25.76, 120.8],
  ["M7", 25.76, 142.4],
  ["M7", 36.56, 12.8],
  ["M7", 36.56, 34.4],
  ["M7", 36.56, 56],
  ["M7", 36.56, 77.6],
  ["M7", 36.56, 99.2],
  ["M7", 36.56, 120.8],
  ["M7", 36.56, 142.4],
  ["M7", 47.36, 12.8],
  ["M7", 47.36, 34.4],
  ["M7", 47.36, 56],
  ["M7", 47.36, 77.6],
  ["M7", 47.36, 99.2],
  ["M7", 47.36, 120.8],
  ["M7", 47.36, 142.4],
  ["M7", 58.16, 12.8],
  ["M7", 58.16, 34.4],
  ["M7", 58.16, 56],
  ["M7", 58.16, 77.6],
  ["M7", 58.16, 99.2],
  ["M7", 58.16, 120.8],
  ["M7", 58.16, 142.4],
  ["M7", 68.96, 12.8],
  ["M7", 68.96, 34.4],
  ["M7", 68.96, 56],
  ["M7", 68.96, 77.6],
  ["M7", 68.96, 99.2],
  ["M7", 68.96, 120.8],
  ["M7", 68.96, 142.4],
  ["M7", 79.76, 12.8],
  ["M7", 79.76, 34.4],
  ["M7", 79.76, 56],
  ["M7", 79.76, 77.6],
  ["M7", 79.76, 99.2],
  ["M7", 79.76, 120.8],
  ["M7", 79.76, 142.4],
  ["M7", 90.56, 12.8],
  ["M7", 90.56, 34.4],
  ["M7", 90.56, 56],
  ["M7", 90.56, 77.6],
  ["M7", 90.56, 99.2],
  ["M7", 90.56, 120.8],
  ["M7", 90.56, 142.4],
  ["M7", 101.36, 12.8],
  ["M7", 101.36, 34.4],
  ["M7", 101.36, 56],
  ["M7", 101.36, 77.6],
  ["M7", 101.36, 99.2],
  ["M7", 101.36, 120.8],
  ["M7", 101.36, 142.4],
  ["M7", 112.16, 12.8],
  ["M7", 112.16, 34.4],
  ["M7", 112.16, 56],
  ["M7", 112.16, 77.6],
  ["M7", 112.16, 99.2],
  ["M7", 112.16, 120.8],
  ["M7", 112.16, 142.4],
  ["M7", 122.96, 12.8],
  ["M7", 122.96, 34.4],
  ["M7", 122.96, 56],
  ["M7", 122.96, 77.6],
  ["M7", 122.96, 99.2],
  ["M7", 122.96, 120.8],
  ["M7", 122.96, 142.4],
  ["M7", 133.76, 12.8],
  ["M7", 133.76, 34.4],
  ["M7", 133.76, 56],
  ["M7", 133.76, 77.6],
  ["M7", 133.76, 99.2],
  ["M7", 133.76, 120.8],
  ["M7", 133.76, 142.4],
  ["M7", 144.56, 12.8],
  ["M7", 144.56, 34.4],
  ["M7", 144.56, 56],
  ["M7", 144.56, 77.6],
  ["M7", 144.56, 99.2],
  ["M7", 144.56, 120.8],
  ["M7", 144.56, 142.4],
  ["M7", 155.36, 12.8],
  ["M7", 155.36, 34.4],
  ["M7", 155.36, 56],
  ["M7", 155.36, 77.6],
  ["M7", 155.36, 99.2],
  ["M7", 155.36, 120.8],
  ["M7", 155.36, 142.4],
  ["M7", 166.16, 12.8],
  ["M7", 166.16, 34.4],
  ["M7", 166.16, 56],
  ["M7", 166.16, 77.6],
  ["M7", 166.16, 99.2],
  ["M7", 166.16, 120.8],
  ["M7", 166.16, 142.4],
  ["M7", 176.96, 12.8],
  ["M7", 176.96, 34.4],
  ["M7", 176.96, 56],
  ["M7", 176.96, 77.6],
  ["M7", 176.96, 99.2],
  ["M7", 176.96, 120.8],
  ["M7", 176.96, 142.4],
  ["M7", 187.76, 12.8],
  ["M7", 187.76, 34.4],
  ["M7", 187.76, 56],
  ["M7", 187.76, 77.6],
  ["M7", 187.76, 99.2],
  ["M7", 187.76, 120.8],
  ["M7", 187.76, 142.4],
  ["M7", 198.56, 12.8],
  ["M7", 198.56, 34.4],
  ["M7", 198.56, 56],
  ["M7", 198.56, 77.6],
  ["M7", 198.56, 99.2],
  ["M7", 198.56, 120.8],
  ["M7", 198.56, 142.4],
  ["M7", 209.36, 12.8],
  ["M7", 209.36, 34.4],
  ["M7", 209.36, 56],
  ["M7", 209.36, 77.6],
  ["M7", 209.36, 99.2],
  ["M7", 209.36, 120.8],
  ["M7", 209.36, 142.4],
  ["M7", 220.16, 12.8],
  ["M7", 220.16, 34.4],
  ["M7", 220.16, 56],
  ["M7", 220.16, 77.6],
  ["M7", 220.16, 99.2],
  ["M7", 220.16, 120.8],
  ["M7", 220.16, 142.4],
  ["M7", 230.96, 12.8],
  ["M7", 230.96, 34.4],
  ["M7", 230.96, 56],
  ["M7", 230.96, 77.6],
  ["M7", 230.96, 99.2],
  ["M7", 230.96, 120.8],
  ["M7", 230.96, 142.4],
  ["M7", 241.76, 12.8],
  ["M7", 241.76, 34.4],
  ["M7", 241.76, 56],
  ["M7", 241.76, 77.6],
  ["M7", 241.76, 99.2],
  ["M7", 241.76, 120.8],
  ["M7", 241.76, 142.4],
  ["M7", 252.56, 12.8],
  ["M7", 252.56, 34.4],
  ["M7", 252.56, 56],
  ["M7", 252.56, 77.6],
  ["M7", 252.56, 99.2],
  ["M7", 252.56, 120.8],
  ["M7", 252.56, 142.4],
  ["M7", 263.36, 12.8],
  ["M7", 263.36, 34.4],
  ["M7", 263.36, 56],
  ["M7", 263.36, 77.6],
  ["M7", 263.36, 99.2],
  ["M7", 263.36, 120.8],
  ["M7", 263.36, 142.4],
  ["M7", 274.16, 12.8],
  ["M7", 274.16, 34.4],
  ["M7", 274.16, 56],
  ["M7", 274.16, 77.6],
  ["M7", 274.16, 99.2],
  ["M7", 274.16, 120.8],
  ["M7", 274.16, 142.4],
  ["M7", 284.96, 12.8],
  ["M7", 284.96, 34.4],
  ["M7", 284.96, 56],
  ["M7", 284.96, 77.6],
  ["M7", 284.96, 99.2],
  ["M7", 284.96, 120.8],
  ["M7", 284.96, 142.4],
]
