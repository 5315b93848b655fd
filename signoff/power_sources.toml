# Feed points at the bumps of this die, written by flow/ir_estimate.tcl
[power]
sources.VDD = [
  ["M9", 13.160, 14.944],
  ["M9", 19.160, 14.944],
  ["M9", 13.160, 54.944],
  ["M9", 19.160, 54.944],
  ["M9", 13.160, 94.944],
  ["M9", 19.160, 94.944],
  ["M9", 13.160, 134.944],
  ["M9", 19.160, 134.944],
  ["M9", 13.160, 174.944],
  ["M9", 19.160, 174.944],
  ["M9", 31.160, 34.944],
  ["M9", 37.160, 34.944],
  ["M9", 43.160, 34.944],
  ["M9", 31.160, 74.944],
  ["M9", 37.160, 74.944],
  ["M9", 43.160, 74.944],
  ["M9", 31.160, 114.944],
  ["M9", 37.160, 114.944],
  ["M9", 43.160, 114.944],
  ["M9", 31.160, 154.944],
  ["M9", 37.160, 154.944],
  ["M9", 43.160, 154.944],
  ["M9", 31.160, 194.944],
  ["M9", 37.160, 194.944],
  ["M9", 43.160, 194.944],
  ["M9", 55.160, 14.944],
  ["M9", 61.160, 14.944],
  ["M9", 55.160, 54.944],
  ["M9", 61.160, 54.944],
  ["M9", 55.160, 94.944],
  ["M9", 61.160, 94.944],
  ["M9", 55.160, 134.944],
  ["M9", 61.160, 134.944],
  ["M9", 55.160, 174.944],
  ["M9", 61.160, 174.944],
  ["M9", 73.160, 34.944],
  ["M9", 79.160, 34.944],
  ["M9", 73.160, 74.944],
  ["M9", 79.160, 74.944],
  ["M9", 73.160, 114.944],
  ["M9", 79.160, 114.944],
  ["M9", 73.160, 154.944],
  ["M9", 79.160, 154.944],
  ["M9", 73.160, 194.944],
  ["M9", 79.160, 194.944],
  ["M9", 103.160, 14.944],
  ["M9", 91.160, 14.944],
  ["M9", 97.160, 14.944],
  ["M9", 103.160, 54.944],
  ["M9", 91.160, 54.944],
  ["M9", 97.160, 54.944],
  ["M9", 103.160, 94.944],
  ["M9", 91.160, 94.944],
  ["M9", 97.160, 94.944],
  ["M9", 103.160, 134.944],
  ["M9", 91.160, 134.944],
  ["M9", 97.160, 134.944],
  ["M9", 103.160, 174.944],
  ["M9", 91.160, 174.944],
  ["M9", 97.160, 174.944],
  ["M9", 115.160, 34.944],
  ["M9", 121.160, 34.944],
  ["M9", 115.160, 74.944],
  ["M9", 121.160, 74.944],
  ["M9", 115.160, 114.944],
  ["M9", 121.160, 114.944],
  ["M9", 115.160, 154.944],
  ["M9", 121.160, 154.944],
  ["M9", 115.160, 194.944],
  ["M9", 121.160, 194.944],
  ["M9", 133.160, 14.944],
  ["M9", 139.160, 14.944],
  ["M9", 133.160, 54.944],
  ["M9", 139.160, 54.944],
  ["M9", 133.160, 94.944],
  ["M9", 139.160, 94.944],
  ["M9", 133.160, 134.944],
  ["M9", 139.160, 134.944],
  ["M9", 133.160, 174.944],
  ["M9", 139.160, 174.944],
  ["M9", 151.160, 34.944],
  ["M9", 157.160, 34.944],
  ["M9", 163.160, 34.944],
  ["M9", 151.160, 74.944],
  ["M9", 157.160, 74.944],
  ["M9", 163.160, 74.944],
  ["M9", 151.160, 114.944],
  ["M9", 157.160, 114.944],
  ["M9", 163.160, 114.944],
  ["M9", 151.160, 154.944],
  ["M9", 157.160, 154.944],
  ["M9", 163.160, 154.944],
  ["M9", 151.160, 194.944],
  ["M9", 157.160, 194.944],
  ["M9", 163.160, 194.944],
  ["M9", 175.160, 14.944],
  ["M9", 181.160, 14.944],
  ["M9", 175.160, 54.944],
  ["M9", 181.160, 54.944],
  ["M9", 175.160, 94.944],
  ["M9", 181.160, 94.944],
  ["M9", 175.160, 134.944],
  ["M9", 181.160, 134.944],
  ["M9", 175.160, 174.944],
  ["M9", 181.160, 174.944],
  ["M9", 193.160, 34.944],
  ["M9", 199.160, 34.944],
  ["M9", 193.160, 74.944],
  ["M9", 199.160, 74.944],
  ["M9", 193.160, 114.944],
  ["M9", 199.160, 114.944],
  ["M9", 193.160, 154.944],
  ["M9", 199.160, 154.944],
  ["M9", 193.160, 194.944],
  ["M9", 199.160, 194.944],
  ["M9", 211.160, 14.944],
  ["M9", 217.160, 14.944],
  ["M9", 223.160, 14.944],
  ["M9", 211.160, 54.944],
  ["M9", 217.160, 54.944],
  ["M9", 223.160, 54.944],
  ["M9", 211.160, 94.944],
  ["M9", 217.160, 94.944],
  ["M9", 223.160, 94.944],
  ["M9", 211.160, 134.944],
  ["M9", 217.160, 134.944],
  ["M9", 223.160, 134.944],
  ["M9", 211.160, 174.944],
  ["M9", 217.160, 174.944],
  ["M9", 223.160, 174.944],
  ["M9", 235.160, 34.944],
  ["M9", 241.160, 34.944],
  ["M9", 235.160, 74.944],
  ["M9", 241.160, 74.944],
  ["M9", 235.160, 114.944],
  ["M9", 241.160, 114.944],
  ["M9", 235.160, 154.944],
  ["M9", 241.160, 154.944],
  ["M9", 235.160, 194.944],
  ["M9", 241.160, 194.944],
  ["M9", 253.160, 14.944],
  ["M9", 259.160, 14.944],
  ["M9", 253.160, 54.944],
  ["M9", 259.160, 54.944],
  ["M9", 253.160, 94.944],
  ["M9", 259.160, 94.944],
  ["M9", 253.160, 134.944],
  ["M9", 259.160, 134.944],
  ["M9", 253.160, 174.944],
  ["M9", 259.160, 174.944],
  ["M9", 271.160, 34.944],
  ["M9", 277.160, 34.944],
  ["M9", 283.160, 34.944],
  ["M9", 271.160, 74.944],
  ["M9", 277.160, 74.944],
  ["M9", 283.160, 74.944],
  ["M9", 271.160, 114.944],
  ["M9", 277.160, 114.944],
  ["M9", 283.160, 114.944],
  ["M9", 271.160, 154.944],
  ["M9", 277.160, 154.944],
  ["M9", 283.160, 154.944],
  ["M9", 271.160, 194.944],
  ["M9", 277.160, 194.944],
  ["M9", 283.160, 194.944],
  ["M9", 295.160, 14.944],
  ["M9", 301.160, 14.944],
  ["M9", 295.160, 54.944],
  ["M9", 301.160, 54.944],
  ["M9", 295.160, 94.944],
  ["M9", 301.160, 94.944],
  ["M9", 295.160, 134.944],
  ["M9", 301.160, 134.944],
  ["M9", 295.160, 174.944],
  ["M9", 301.160, 174.944],
  ["M9", 313.160, 34.944],
  ["M9", 319.160, 34.944],
  ["M9", 313.160, 74.944],
  ["M9", 319.160, 74.944],
  ["M9", 313.160, 114.944],
  ["M9", 319.160, 114.944],
  ["M9", 313.160, 154.944],
  ["M9", 319.160, 154.944],
  ["M9", 313.160, 194.944],
  ["M9", 319.160, 194.944],
]
sources.VSS = [
  ["M9", 10.160, 34.944],
  ["M9", 16.160, 34.944],
  ["M9", 22.160, 34.944],
  ["M9", 10.160, 74.944],
  ["M9", 16.160, 74.944],
  ["M9", 22.160, 74.944],
  ["M9", 10.160, 114.944],
  ["M9", 16.160, 114.944],
  ["M9", 22.160, 114.944],
  ["M9", 10.160, 154.944],
  ["M9", 16.160, 154.944],
  ["M9", 22.160, 154.944],
  ["M9", 10.160, 194.944],
  ["M9", 16.160, 194.944],
  ["M9", 22.160, 194.944],
  ["M9", 34.160, 14.944],
  ["M9", 40.160, 14.944],
  ["M9", 34.160, 54.944],
  ["M9", 40.160, 54.944],
  ["M9", 34.160, 94.944],
  ["M9", 40.160, 94.944],
  ["M9", 34.160, 134.944],
  ["M9", 40.160, 134.944],
  ["M9", 34.160, 174.944],
  ["M9", 40.160, 174.944],
  ["M9", 52.160, 34.944],
  ["M9", 58.160, 34.944],
  ["M9", 52.160, 74.944],
  ["M9", 58.160, 74.944],
  ["M9", 52.160, 114.944],
  ["M9", 58.160, 114.944],
  ["M9", 52.160, 154.944],
  ["M9", 58.160, 154.944],
  ["M9", 52.160, 194.944],
  ["M9", 58.160, 194.944],
  ["M9", 70.160, 14.944],
  ["M9", 76.160, 14.944],
  ["M9", 82.160, 14.944],
  ["M9", 70.160, 54.944],
  ["M9", 76.160, 54.944],
  ["M9", 82.160, 54.944],
  ["M9", 70.160, 94.944],
  ["M9", 76.160, 94.944],
  ["M9", 82.160, 94.944],
  ["M9", 70.160, 134.944],
  ["M9", 76.160, 134.944],
  ["M9", 82.160, 134.944],
  ["M9", 70.160, 174.944],
  ["M9", 76.160, 174.944],
  ["M9", 82.160, 174.944],
  ["M9", 100.160, 34.944],
  ["M9", 94.160, 34.944],
  ["M9", 100.160, 74.944],
  ["M9", 94.160, 74.944],
  ["M9", 100.160, 114.944],
  ["M9", 94.160, 114.944],
  ["M9", 100.160, 154.944],
  ["M9", 94.160, 154.944],
  ["M9", 100.160, 194.944],
  ["M9", 94.160, 194.944],
  ["M9", 112.160, 14.944],
  ["M9", 118.160, 14.944],
  ["M9", 112.160, 54.944],
  ["M9", 118.160, 54.944],
  ["M9", 112.160, 94.944],
  ["M9", 118.160, 94.944],
  ["M9", 112.160, 134.944],
  ["M9", 118.160, 134.944],
  ["M9", 112.160, 174.944],
  ["M9", 118.160, 174.944],
  ["M9", 130.160, 34.944],
  ["M9", 136.160, 34.944],
  ["M9", 142.160, 34.944],
  ["M9", 130.160, 74.944],
  ["M9", 136.160, 74.944],
  ["M9", 142.160, 74.944],
  ["M9", 130.160, 114.944],
  ["M9", 136.160, 114.944],
  ["M9", 142.160, 114.944],
  ["M9", 130.160, 154.944],
  ["M9", 136.160, 154.944],
  ["M9", 142.160, 154.944],
  ["M9", 130.160, 194.944],
  ["M9", 136.160, 194.944],
  ["M9", 142.160, 194.944],
  ["M9", 154.160, 14.944],
  ["M9", 160.160, 14.944],
  ["M9", 154.160, 54.944],
  ["M9", 160.160, 54.944],
  ["M9", 154.160, 94.944],
  ["M9", 160.160, 94.944],
  ["M9", 154.160, 134.944],
  ["M9", 160.160, 134.944],
  ["M9", 154.160, 174.944],
  ["M9", 160.160, 174.944],
  ["M9", 172.160, 34.944],
  ["M9", 178.160, 34.944],
  ["M9", 172.160, 74.944],
  ["M9", 178.160, 74.944],
  ["M9", 172.160, 114.944],
  ["M9", 178.160, 114.944],
  ["M9", 172.160, 154.944],
  ["M9", 178.160, 154.944],
  ["M9", 172.160, 194.944],
  ["M9", 178.160, 194.944],
  ["M9", 190.160, 14.944],
  ["M9", 196.160, 14.944],
  ["M9", 202.160, 14.944],
  ["M9", 190.160, 54.944],
  ["M9", 196.160, 54.944],
  ["M9", 202.160, 54.944],
  ["M9", 190.160, 94.944],
  ["M9", 196.160, 94.944],
  ["M9", 202.160, 94.944],
  ["M9", 190.160, 134.944],
  ["M9", 196.160, 134.944],
  ["M9", 202.160, 134.944],
  ["M9", 190.160, 174.944],
  ["M9", 196.160, 174.944],
  ["M9", 202.160, 174.944],
  ["M9", 214.160, 34.944],
  ["M9", 220.160, 34.944],
  ["M9", 214.160, 74.944],
  ["M9", 220.160, 74.944],
  ["M9", 214.160, 114.944],
  ["M9", 220.160, 114.944],
  ["M9", 214.160, 154.944],
  ["M9", 220.160, 154.944],
  ["M9", 214.160, 194.944],
  ["M9", 220.160, 194.944],
  ["M9", 232.160, 14.944],
  ["M9", 238.160, 14.944],
  ["M9", 232.160, 54.944],
  ["M9", 238.160, 54.944],
  ["M9", 232.160, 94.944],
  ["M9", 238.160, 94.944],
  ["M9", 232.160, 134.944],
  ["M9", 238.160, 134.944],
  ["M9", 232.160, 174.944],
  ["M9", 238.160, 174.944],
  ["M9", 250.160, 34.944],
  ["M9", 256.160, 34.944],
  ["M9", 262.160, 34.944],
  ["M9", 250.160, 74.944],
  ["M9", 256.160, 74.944],
  ["M9", 262.160, 74.944],
  ["M9", 250.160, 114.944],
  ["M9", 256.160, 114.944],
  ["M9", 262.160, 114.944],
  ["M9", 250.160, 154.944],
  ["M9", 256.160, 154.944],
  ["M9", 262.160, 154.944],
  ["M9", 250.160, 194.944],
  ["M9", 256.160, 194.944],
  ["M9", 262.160, 194.944],
  ["M9", 274.160, 14.944],
  ["M9", 280.160, 14.944],
  ["M9", 274.160, 54.944],
  ["M9", 280.160, 54.944],
  ["M9", 274.160, 94.944],
  ["M9", 280.160, 94.944],
  ["M9", 274.160, 134.944],
  ["M9", 280.160, 134.944],
  ["M9", 274.160, 174.944],
  ["M9", 280.160, 174.944],
  ["M9", 292.160, 34.944],
  ["M9", 298.160, 34.944],
  ["M9", 292.160, 74.944],
  ["M9", 298.160, 74.944],
  ["M9", 292.160, 114.944],
  ["M9", 298.160, 114.944],
  ["M9", 292.160, 154.944],
  ["M9", 298.160, 154.944],
  ["M9", 292.160, 194.944],
  ["M9", 298.160, 194.944],
  ["M9", 310.160, 14.944],
  ["M9", 316.160, 14.944],
  ["M9", 322.160, 14.944],
  ["M9", 310.160, 54.944],
  ["M9", 316.160, 54.944],
  ["M9", 322.160, 54.944],
  ["M9", 310.160, 94.944],
  ["M9", 316.160, 94.944],
  ["M9", 322.160, 94.944],
  ["M9", 310.160, 134.944],
  ["M9", 316.160, 134.944],
  ["M9", 322.160, 134.944],
  ["M9", 310.160, 174.944],
  ["M9", 316.160, 174.944],
  ["M9", 322.160, 174.944],
]
