# Feed points at the bumps of this die, written by flow/ir_estimate.tcl
[power]
sources.VDD = [
  ["M9", 13.160, 15.402],
  ["M9", 19.160, 15.402],
  ["M9", 13.160, 55.402],
  ["M9", 19.160, 55.402],
  ["M9", 13.160, 95.402],
  ["M9", 19.160, 95.402],
  ["M9", 13.160, 135.402],
  ["M9", 19.160, 135.402],
  ["M9", 13.160, 175.402],
  ["M9", 19.160, 175.402],
  ["M9", 31.160, 35.402],
  ["M9", 37.160, 35.402],
  ["M9", 43.160, 35.402],
  ["M9", 31.160, 75.402],
  ["M9", 37.160, 75.402],
  ["M9", 43.160, 75.402],
  ["M9", 31.160, 115.402],
  ["M9", 37.160, 115.402],
  ["M9", 43.160, 115.402],
  ["M9", 31.160, 155.402],
  ["M9", 37.160, 155.402],
  ["M9", 43.160, 155.402],
  ["M9", 31.160, 195.402],
  ["M9", 37.160, 195.402],
  ["M9", 43.160, 195.402],
  ["M9", 55.160, 15.402],
  ["M9", 61.160, 15.402],
  ["M9", 55.160, 55.402],
  ["M9", 61.160, 55.402],
  ["M9", 55.160, 95.402],
  ["M9", 61.160, 95.402],
  ["M9", 55.160, 135.402],
  ["M9", 61.160, 135.402],
  ["M9", 55.160, 175.402],
  ["M9", 61.160, 175.402],
  ["M9", 73.160, 35.402],
  ["M9", 79.160, 35.402],
  ["M9", 73.160, 75.402],
  ["M9", 79.160, 75.402],
  ["M9", 73.160, 115.402],
  ["M9", 79.160, 115.402],
  ["M9", 73.160, 155.402],
  ["M9", 79.160, 155.402],
  ["M9", 73.160, 195.402],
  ["M9", 79.160, 195.402],
  ["M9", 103.160, 15.402],
  ["M9", 91.160, 15.402],
  ["M9", 97.160, 15.402],
  ["M9", 103.160, 55.402],
  ["M9", 91.160, 55.402],
  ["M9", 97.160, 55.402],
  ["M9", 103.160, 95.402],
  ["M9", 91.160, 95.402],
  ["M9", 97.160, 95.402],
  ["M9", 103.160, 135.402],
  ["M9", 91.160, 135.402],
  ["M9", 97.160, 135.402],
  ["M9", 103.160, 175.402],
  ["M9", 91.160, 175.402],
  ["M9", 97.160, 175.402],
  ["M9", 115.160, 35.402],
  ["M9", 121.160, 35.402],
  ["M9", 115.160, 75.402],
  ["M9", 121.160, 75.402],
  ["M9", 115.160, 115.402],
  ["M9", 121.160, 115.402],
  ["M9", 115.160, 155.402],
  ["M9", 121.160, 155.402],
  ["M9", 115.160, 195.402],
  ["M9", 121.160, 195.402],
  ["M9", 133.160, 15.402],
  ["M9", 139.160, 15.402],
  ["M9", 133.160, 55.402],
  ["M9", 139.160, 55.402],
  ["M9", 133.160, 95.402],
  ["M9", 139.160, 95.402],
  ["M9", 133.160, 135.402],
  ["M9", 139.160, 135.402],
  ["M9", 133.160, 175.402],
  ["M9", 139.160, 175.402],
  ["M9", 151.160, 35.402],
  ["M9", 157.160, 35.402],
  ["M9", 163.160, 35.402],
  ["M9", 151.160, 75.402],
  ["M9", 157.160, 75.402],
  ["M9", 163.160, 75.402],
  ["M9", 151.160, 115.402],
  ["M9", 157.160, 115.402],
  ["M9", 163.160, 115.402],
  ["M9", 151.160, 155.402],
  ["M9", 157.160, 155.402],
  ["M9", 163.160, 155.402],
  ["M9", 151.160, 195.402],
  ["M9", 157.160, 195.402],
  ["M9", 163.160, 195.402],
  ["M9", 175.160, 15.402],
  ["M9", 181.160, 15.402],
  ["M9", 175.160, 55.402],
  ["M9", 181.160, 55.402],
  ["M9", 175.160, 95.402],
  ["M9", 181.160, 95.402],
  ["M9", 175.160, 135.402],
  ["M9", 181.160, 135.402],
  ["M9", 175.160, 175.402],
  ["M9", 181.160, 175.402],
  ["M9", 193.160, 35.402],
  ["M9", 199.160, 35.402],
  ["M9", 193.160, 75.402],
  ["M9", 199.160, 75.402],
  ["M9", 193.160, 115.402],
  ["M9", 199.160, 115.402],
  ["M9", 193.160, 155.402],
  ["M9", 199.160, 155.402],
  ["M9", 193.160, 195.402],
  ["M9", 199.160, 195.402],
  ["M9", 211.160, 15.402],
  ["M9", 217.160, 15.402],
  ["M9", 223.160, 15.402],
  ["M9", 211.160, 55.402],
  ["M9", 217.160, 55.402],
  ["M9", 223.160, 55.402],
  ["M9", 211.160, 95.402],
  ["M9", 217.160, 95.402],
  ["M9", 223.160, 95.402],
  ["M9", 211.160, 135.402],
  ["M9", 217.160, 135.402],
  ["M9", 223.160, 135.402],
  ["M9", 211.160, 175.402],
  ["M9", 217.160, 175.402],
  ["M9", 223.160, 175.402],
  ["M9", 235.160, 35.402],
  ["M9", 241.160, 35.402],
  ["M9", 235.160, 75.402],
  ["M9", 241.160, 75.402],
  ["M9", 235.160, 115.402],
  ["M9", 241.160, 115.402],
  ["M9", 235.160, 155.402],
  ["M9", 241.160, 155.402],
  ["M9", 235.160, 195.402],
  ["M9", 241.160, 195.402],
  ["M9", 253.160, 15.402],
  ["M9", 259.160, 15.402],
  ["M9", 253.160, 55.402],
  ["M9", 259.160, 55.402],
  ["M9", 253.160, 95.402],
  ["M9", 259.160, 95.402],
  ["M9", 253.160, 135.402],
  ["M9", 259.160, 135.402],
  ["M9", 253.160, 175.402],
  ["M9", 259.160, 175.402],
  ["M9", 271.160, 35.402],
  ["M9", 277.160, 35.402],
  ["M9", 283.160, 35.402],
  ["M9", 271.160, 75.402],
  ["M9", 277.160, 75.402],
  ["M9", 283.160, 75.402],
  ["M9", 271.160, 115.402],
  ["M9", 277.160, 115.402],
  ["M9", 283.160, 115.402],
  ["M9", 271.160, 155.402],
  ["M9", 277.160, 155.402],
  ["M9", 283.160, 155.402],
  ["M9", 271.160, 195.402],
  ["M9", 277.160, 195.402],
  ["M9", 283.160, 195.402],
  ["M9", 295.160, 15.402],
  ["M9", 301.160, 15.402],
  ["M9", 295.160, 55.402],
  ["M9", 301.160, 55.402],
  ["M9", 295.160, 95.402],
  ["M9", 301.160, 95.402],
  ["M9", 295.160, 135.402],
  ["M9", 301.160, 135.402],
  ["M9", 295.160, 175.402],
  ["M9", 301.160, 175.402],
  ["M9", 313.160, 35.402],
  ["M9", 319.160, 35.402],
  ["M9", 313.160, 75.402],
  ["M9", 319.160, 75.402],
  ["M9", 313.160, 115.402],
  ["M9", 319.160, 115.402],
  ["M9", 313.160, 155.402],
  ["M9", 319.160, 155.402],
  ["M9", 313.160, 195.402],
  ["M9", 319.160, 195.402],
]
sources.VSS = [
  ["M9", 16.160, 35.402],
  ["M9", 22.160, 35.402],
  ["M9", 16.160, 75.402],
  ["M9", 22.160, 75.402],
  ["M9", 16.160, 115.402],
  ["M9", 22.160, 115.402],
  ["M9", 16.160, 155.402],
  ["M9", 22.160, 155.402],
  ["M9", 16.160, 195.402],
  ["M9", 22.160, 195.402],
  ["M9", 34.160, 15.402],
  ["M9", 40.160, 15.402],
  ["M9", 34.160, 55.402],
  ["M9", 40.160, 55.402],
  ["M9", 34.160, 95.402],
  ["M9", 40.160, 95.402],
  ["M9", 34.160, 135.402],
  ["M9", 40.160, 135.402],
  ["M9", 34.160, 175.402],
  ["M9", 40.160, 175.402],
  ["M9", 52.160, 35.402],
  ["M9", 58.160, 35.402],
  ["M9", 64.160, 35.402],
  ["M9", 52.160, 75.402],
  ["M9", 58.160, 75.402],
  ["M9", 64.160, 75.402],
  ["M9", 52.160, 115.402],
  ["M9", 58.160, 115.402],
  ["M9", 64.160, 115.402],
  ["M9", 52.160, 155.402],
  ["M9", 58.160, 155.402],
  ["M9", 64.160, 155.402],
  ["M9", 52.160, 195.402],
  ["M9", 58.160, 195.402],
  ["M9", 64.160, 195.402],
  ["M9", 76.160, 15.402],
  ["M9", 82.160, 15.402],
  ["M9", 76.160, 55.402],
  ["M9", 82.160, 55.402],
  ["M9", 76.160, 95.402],
  ["M9", 82.160, 95.402],
  ["M9", 76.160, 135.402],
  ["M9", 82.160, 135.402],
  ["M9", 76.160, 175.402],
  ["M9", 82.160, 175.402],
  ["M9", 100.160, 35.402],
  ["M9", 94.160, 35.402],
  ["M9", 100.160, 75.402],
  ["M9", 94.160, 75.402],
  ["M9", 100.160, 115.402],
  ["M9", 94.160, 115.402],
  ["M9", 100.160, 155.402],
  ["M9", 94.160, 155.402],
  ["M9", 100.160, 195.402],
  ["M9", 94.160, 195.402],
  ["M9", 112.160, 15.402],
  ["M9", 118.160, 15.402],
  ["M9", 124.160, 15.402],
  ["M9", 112.160, 55.402],
  ["M9", 118.160, 55.402],
  ["M9", 124.160, 55.402],
  ["M9", 112.160, 95.402],
  ["M9", 118.160, 95.402],
  ["M9", 124.160, 95.402],
  ["M9", 112.160, 135.402],
  ["M9", 118.160, 135.402],
  ["M9", 124.160, 135.402],
  ["M9", 112.160, 175.402],
  ["M9", 118.160, 175.402],
  ["M9", 124.160, 175.402],
  ["M9", 136.160, 35.402],
  ["M9", 142.160, 35.402],
  ["M9", 136.160, 75.402],
  ["M9", 142.160, 75.402],
  ["M9", 136.160, 115.402],
  ["M9", 142.160, 115.402],
  ["M9", 136.160, 155.402],
  ["M9", 142.160, 155.402],
  ["M9", 136.160, 195.402],
  ["M9", 142.160, 195.402],
  ["M9", 154.160, 15.402],
  ["M9", 160.160, 15.402],
  ["M9", 154.160, 55.402],
  ["M9", 160.160, 55.402],
  ["M9", 154.160, 95.402],
  ["M9", 160.160, 95.402],
  ["M9", 154.160, 135.402],
  ["M9", 160.160, 135.402],
  ["M9", 154.160, 175.402],
  ["M9", 160.160, 175.402],
  ["M9", 172.160, 35.402],
  ["M9", 178.160, 35.402],
  ["M9", 184.160, 35.402],
  ["M9", 172.160, 75.402],
  ["M9", 178.160, 75.402],
  ["M9", 184.160, 75.402],
  ["M9", 172.160, 115.402],
  ["M9", 178.160, 115.402],
  ["M9", 184.160, 115.402],
  ["M9", 172.160, 155.402],
  ["M9", 178.160, 155.402],
  ["M9", 184.160, 155.402],
  ["M9", 172.160, 195.402],
  ["M9", 178.160, 195.402],
  ["M9", 184.160, 195.402],
  ["M9", 196.160, 15.402],
  ["M9", 202.160, 15.402],
  ["M9", 196.160, 55.402],
  ["M9", 202.160, 55.402],
  ["M9", 196.160, 95.402],
  ["M9", 202.160, 95.402],
  ["M9", 196.160, 135.402],
  ["M9", 202.160, 135.402],
  ["M9", 196.160, 175.402],
  ["M9", 202.160, 175.402],
  ["M9", 214.160, 35.402],
  ["M9", 220.160, 35.402],
  ["M9", 214.160, 75.402],
  ["M9", 220.160, 75.402],
  ["M9", 214.160, 115.402],
  ["M9", 220.160, 115.402],
  ["M9", 214.160, 155.402],
  ["M9", 220.160, 155.402],
  ["M9", 214.160, 195.402],
  ["M9", 220.160, 195.402],
  ["M9", 232.160, 15.402],
  ["M9", 238.160, 15.402],
  ["M9", 244.160, 15.402],
  ["M9", 232.160, 55.402],
  ["M9", 238.160, 55.402],
  ["M9", 244.160, 55.402],
  ["M9", 232.160, 95.402],
  ["M9", 238.160, 95.402],
  ["M9", 244.160, 95.402],
  ["M9", 232.160, 135.402],
  ["M9", 238.160, 135.402],
  ["M9", 244.160, 135.402],
  ["M9", 232.160, 175.402],
  ["M9", 238.160, 175.402],
  ["M9", 244.160, 175.402],
  ["M9", 256.160, 35.402],
  ["M9", 262.160, 35.402],
  ["M9", 256.160, 75.402],
  ["M9", 262.160, 75.402],
  ["M9", 256.160, 115.402],
  ["M9", 262.160, 115.402],
  ["M9", 256.160, 155.402],
  ["M9", 262.160, 155.402],
  ["M9", 256.160, 195.402],
  ["M9", 262.160, 195.402],
  ["M9", 274.160, 15.402],
  ["M9", 280.160, 15.402],
  ["M9", 274.160, 55.402],
  ["M9", 280.160, 55.402],
  ["M9", 274.160, 95.402],
  ["M9", 280.160, 95.402],
  ["M9", 274.160, 135.402],
  ["M9", 280.160, 135.402],
  ["M9", 274.160, 175.402],
  ["M9", 280.160, 175.402],
  ["M9", 292.160, 35.402],
  ["M9", 298.160, 35.402],
  ["M9", 304.160, 35.402],
  ["M9", 292.160, 75.402],
  ["M9", 298.160, 75.402],
  ["M9", 304.160, 75.402],
  ["M9", 292.160, 115.402],
  ["M9", 298.160, 115.402],
  ["M9", 304.160, 115.402],
  ["M9", 292.160, 155.402],
  ["M9", 298.160, 155.402],
  ["M9", 304.160, 155.402],
  ["M9", 292.160, 195.402],
  ["M9", 298.160, 195.402],
  ["M9", 304.160, 195.402],
  ["M9", 316.160, 15.402],
  ["M9", 322.160, 15.402],
  ["M9", 316.160, 55.402],
  ["M9", 322.160, 55.402],
  ["M9", 316.160, 95.402],
  ["M9", 322.160, 95.402],
  ["M9", 316.160, 135.402],
  ["M9", 322.160, 135.402],
  ["M9", 316.160, 175.402],
  ["M9", 322.160, 175.402],
]
