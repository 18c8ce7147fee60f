# Bump feed points of hge_top, written by flow/hge_top/bumps.py from the floorplan geometry
[power]
sources.VDD = [["M9", 13.083, 21.125], ["M9", 13.083, 24.325], ["M9", 13.083, 27.525], ["M9", 13.083, 30.725], ["M9", 13.083, 33.925], ["M9", 13.083, 121.125], ["M9", 13.083, 124.325], ["M9", 13.083, 127.525], ["M9", 13.083, 130.725], ["M9", 13.083, 133.925], ["M9", 13.083, 221.125], ["M9", 13.083, 224.325], ["M9", 13.083, 227.525], ["M9", 13.083, 230.725], ["M9", 13.083, 233.925], ["M9", 13.083, 321.125], ["M9", 13.083, 324.325], ["M9", 13.083, 327.525], ["M9", 13.083, 330.725], ["M9", 13.083, 333.925], ["M9", 63.083, 71.125], ["M9", 63.083, 74.325], ["M9", 63.083, 77.525], ["M9", 63.083, 80.725], ["M9", 63.083, 83.925], ["M9", 63.083, 171.125], ["M9", 63.083, 174.325], ["M9", 63.083, 177.525], ["M9", 63.083, 180.725], ["M9", 63.083, 183.925], ["M9", 63.083, 271.125], ["M9", 63.083, 274.325], ["M9", 63.083, 277.525], ["M9", 63.083, 280.725], ["M9", 63.083, 283.925], ["M9", 113.083, 21.125], ["M9", 113.083, 24.325], ["M9", 113.083, 27.525], ["M9", 113.083, 30.725], ["M9", 113.083, 33.925], ["M9", 113.083, 121.125], ["M9", 113.083, 124.325], ["M9", 113.083, 127.525], ["M9", 113.083, 130.725], ["M9", 113.083, 133.925], ["M9", 113.083, 221.125], ["M9", 113.083, 224.325], ["M9", 113.083, 227.525], ["M9", 113.083, 230.725], ["M9", 113.083, 233.925], ["M9", 113.083, 321.125], ["M9", 113.083, 324.325], ["M9", 113.083, 327.525], ["M9", 113.083, 330.725], ["M9", 113.083, 333.925], ["M9", 163.083, 71.125], ["M9", 163.083, 74.325], ["M9", 163.083, 77.525], ["M9", 163.083, 80.725], ["M9", 163.083, 83.925], ["M9", 163.083, 171.125], ["M9", 163.083, 174.325], ["M9", 163.083, 177.525], ["M9", 163.083, 180.725], ["M9", 163.083, 183.925], ["M9", 163.083, 271.125], ["M9", 163.083, 274.325], ["M9", 163.083, 277.525], ["M9", 163.083, 280.725], ["M9", 163.083, 283.925], ["M9", 213.083, 21.125], ["M9", 213.083, 24.325], ["M9", 213.083, 27.525], ["M9", 213.083, 30.725], ["M9", 213.083, 33.925], ["M9", 213.083, 121.125], ["M9", 213.083, 124.325], ["M9", 213.083, 127.525], ["M9", 213.083, 130.725], ["M9", 213.083, 133.925], ["M9", 213.083, 221.125], ["M9", 213.083, 224.325], ["M9", 213.083, 227.525], ["M9", 213.083, 230.725], ["M9", 213.083, 233.925], ["M9", 213.083, 321.125], ["M9", 213.083, 324.325], ["M9", 213.083, 327.525], ["M9", 213.083, 330.725], ["M9", 213.083, 333.925]]
sources.VSS = [["M9", 19.333, 71.125], ["M9", 19.333, 74.325], ["M9", 19.333, 77.525], ["M9", 19.333, 80.725], ["M9", 19.333, 83.925], ["M9", 19.333, 171.125], ["M9", 19.333, 174.325], ["M9", 19.333, 177.525], ["M9", 19.333, 180.725], ["M9", 19.333, 183.925], ["M9", 19.333, 271.125], ["M9", 19.333, 274.325], ["M9", 19.333, 277.525], ["M9", 19.333, 280.725], ["M9", 19.333, 283.925], ["M9", 69.333, 21.125], ["M9", 69.333, 24.325], ["M9", 69.333, 27.525], ["M9", 69.333, 30.725], ["M9", 69.333, 33.925], ["M9", 69.333, 121.125], ["M9", 69.333, 124.325], ["M9", 69.333, 127.525], ["M9", 69.333, 130.725], ["M9", 69.333, 133.925], ["M9", 69.333, 221.125], ["M9", 69.333, 224.325], ["M9", 69.333, 227.525], ["M9", 69.333, 230.725], ["M9", 69.333, 233.925], ["M9", 69.333, 321.125], ["M9", 69.333, 324.325], ["M9", 69.333, 327.525], ["M9", 69.333, 330.725], ["M9", 69.333, 333.925], ["M9", 119.333, 71.125], ["M9", 119.333, 74.325], ["M9", 119.333, 77.525], ["M9", 119.333, 80.725], ["M9", 119.333, 83.925], ["M9", 119.333, 171.125], ["M9", 119.333, 174.325], ["M9", 119.333, 177.525], ["M9", 119.333, 180.725], ["M9", 119.333, 183.925], ["M9", 119.333, 271.125], ["M9", 119.333, 274.325], ["M9", 119.333, 277.525], ["M9", 119.333, 280.725], ["M9", 119.333, 283.925], ["M9", 169.333, 21.125], ["M9", 169.333, 24.325], ["M9", 169.333, 27.525], ["M9", 169.333, 30.725], ["M9", 169.333, 33.925], ["M9", 169.333, 121.125], ["M9", 169.333, 124.325], ["M9", 169.333, 127.525], ["M9", 169.333, 130.725], ["M9", 169.333, 133.925], ["M9", 169.333, 221.125], ["M9", 169.333, 224.325], ["M9", 169.333, 227.525], ["M9", 169.333, 230.725], ["M9", 169.333, 233.925], ["M9", 169.333, 321.125], ["M9", 169.333, 324.325], ["M9", 169.333, 327.525], ["M9", 169.333, 330.725], ["M9", 169.333, 333.925], ["M9", 219.333, 71.125], ["M9", 219.333, 74.325], ["M9", 219.333, 77.525], ["M9", 219.333, 80.725], ["M9", 219.333, 83.925], ["M9", 219.333, 171.125], ["M9", 219.333, 174.325], ["M9", 219.333, 177.525], ["M9", 219.333, 180.725], ["M9", 219.333, 183.925], ["M9", 219.333, 271.125], ["M9", 219.333, 274.325], ["M9", 219.333, 277.525], ["M9", 219.333, 280.725], ["M9", 219.333, 283.925]]
