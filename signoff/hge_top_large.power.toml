# Bump feed points of hge_top_large, written by flow/hge_top/bumps.py from the floorplan geometry
[power]
sources.VDD = [["M9", 16.106, 4.281], ["M9", 16.106, 7.248], ["M9", 16.106, 10.214], ["M9", 16.106, 13.180], ["M9", 16.106, 16.147], ["M9", 21.988, 4.281], ["M9", 21.988, 7.248], ["M9", 21.988, 10.214], ["M9", 21.988, 13.180], ["M9", 21.988, 16.147], ["M9", 27.870, 4.281], ["M9", 27.870, 7.248], ["M9", 27.870, 10.214], ["M9", 27.870, 13.180], ["M9", 27.870, 16.147], ["M9", 16.106, 103.230], ["M9", 16.106, 106.430], ["M9", 16.106, 109.630], ["M9", 16.106, 112.830], ["M9", 16.106, 116.030], ["M9", 21.988, 103.230], ["M9", 21.988, 106.430], ["M9", 21.988, 109.630], ["M9", 21.988, 112.830], ["M9", 21.988, 116.030], ["M9", 27.870, 103.230], ["M9", 27.870, 106.430], ["M9", 27.870, 109.630], ["M9", 27.870, 112.830], ["M9", 27.870, 116.030], ["M9", 16.106, 203.230], ["M9", 16.106, 206.430], ["M9", 16.106, 209.630], ["M9", 16.106, 212.830], ["M9", 16.106, 216.030], ["M9", 21.988, 203.230], ["M9", 21.988, 206.430], ["M9", 21.988, 209.630], ["M9", 21.988, 212.830], ["M9", 21.988, 216.030], ["M9", 27.870, 203.230], ["M9", 27.870, 206.430], ["M9", 27.870, 209.630], ["M9", 27.870, 212.830], ["M9", 27.870, 216.030], ["M9", 16.106, 303.230], ["M9", 16.106, 306.430], ["M9", 16.106, 309.630], ["M9", 16.106, 312.830], ["M9", 16.106, 316.030], ["M9", 21.988, 303.230], ["M9", 21.988, 306.430], ["M9", 21.988, 309.630], ["M9", 21.988, 312.830], ["M9", 21.988, 316.030], ["M9", 27.870, 303.230], ["M9", 27.870, 306.430], ["M9", 27.870, 309.630], ["M9", 27.870, 312.830], ["M9", 27.870, 316.030], ["M9", 16.106, 403.230], ["M9", 16.106, 406.430], ["M9", 16.106, 409.630], ["M9", 16.106, 412.830], ["M9", 16.106, 416.030], ["M9", 21.988, 403.230], ["M9", 21.988, 406.430], ["M9", 21.988, 409.630], ["M9", 21.988, 412.830], ["M9", 21.988, 416.030], ["M9", 27.870, 403.230], ["M9", 27.870, 406.430], ["M9", 27.870, 409.630], ["M9", 27.870, 412.830], ["M9", 27.870, 416.030], ["M9", 69.044, 53.230], ["M9", 69.044, 56.430], ["M9", 69.044, 59.630], ["M9", 69.044, 62.830], ["M9", 69.044, 66.030], ["M9", 74.926, 53.230], ["M9", 74.926, 56.430], ["M9", 74.926, 59.630], ["M9", 74.926, 62.830], ["M9", 74.926, 66.030], ["M9", 69.044, 153.230], ["M9", 69.044, 156.430], ["M9", 69.044, 159.630], ["M9", 69.044, 162.830], ["M9", 69.044, 166.030], ["M9", 74.926, 153.230], ["M9", 74.926, 156.430], ["M9", 74.926, 159.630], ["M9", 74.926, 162.830], ["M9", 74.926, 166.030], ["M9", 69.044, 253.230], ["M9", 69.044, 256.430], ["M9", 69.044, 259.630], ["M9", 69.044, 262.830], ["M9", 69.044, 266.030], ["M9", 74.926, 253.230], ["M9", 74.926, 256.430], ["M9", 74.926, 259.630], ["M9", 74.926, 262.830], ["M9", 74.926, 266.030], ["M9", 69.044, 353.230], ["M9", 69.044, 356.430], ["M9", 69.044, 359.630], ["M9", 69.044, 362.830], ["M9", 69.044, 366.030], ["M9", 74.926, 353.230], ["M9", 74.926, 356.430], ["M9", 74.926, 359.630], ["M9", 74.926, 362.830], ["M9", 74.926, 366.030], ["M9", 69.044, 452.816], ["M9", 69.044, 455.189], ["M9", 69.044, 457.562], ["M9", 69.044, 459.935], ["M9", 69.044, 462.308], ["M9", 74.926, 452.816], ["M9", 74.926, 455.189], ["M9", 74.926, 457.562], ["M9", 74.926, 459.935], ["M9", 74.926, 462.308], ["M9", 116.100, 4.281], ["M9", 116.100, 7.248], ["M9", 116.100, 10.214], ["M9", 116.100, 13.180], ["M9", 116.100, 16.147], ["M9", 121.982, 4.281], ["M9", 121.982, 7.248], ["M9", 121.982, 10.214], ["M9", 121.982, 13.180], ["M9", 121.982, 16.147], ["M9", 127.864, 4.281], ["M9", 127.864, 7.248], ["M9", 127.864, 10.214], ["M9", 127.864, 13.180], ["M9", 127.864, 16.147], ["M9", 116.100, 103.230], ["M9", 116.100, 106.430], ["M9", 116.100, 109.630], ["M9", 116.100, 112.830], ["M9", 116.100, 116.030], ["M9", 121.982, 103.230], ["M9", 121.982, 106.430], ["M9", 121.982, 109.630], ["M9", 121.982, 112.830], ["M9", 121.982, 116.030], ["M9", 127.864, 103.230], ["M9", 127.864, 106.430], ["M9", 127.864, 109.630], ["M9", 127.864, 112.830], ["M9", 127.864, 116.030], ["M9", 116.100, 203.230], ["M9", 116.100, 206.430], ["M9", 116.100, 209.630], ["M9", 116.100, 212.830], ["M9", 116.100, 216.030], ["M9", 121.982, 203.230], ["M9", 121.982, 206.430], ["M9", 121.982, 209.630], ["M9", 121.982, 212.830], ["M9", 121.982, 216.030], ["M9", 127.864, 203.230], ["M9", 127.864, 206.430], ["M9", 127.864, 209.630], ["M9", 127.864, 212.830], ["M9", 127.864, 216.030], ["M9", 116.100, 303.230], ["M9", 116.100, 306.430], ["M9", 116.100, 309.630], ["M9", 116.100, 312.830], ["M9", 116.100, 316.030], ["M9", 121.982, 303.230], ["M9", 121.982, 306.430], ["M9", 121.982, 309.630], ["M9", 121.982, 312.830], ["M9", 121.982, 316.030], ["M9", 127.864, 303.230], ["M9", 127.864, 306.430], ["M9", 127.864, 309.630], ["M9", 127.864, 312.830], ["M9", 127.864, 316.030], ["M9", 116.100, 403.230], ["M9", 116.100, 406.430], ["M9", 116.100, 409.630], ["M9", 116.100, 412.830], ["M9", 116.100, 416.030], ["M9", 121.982, 403.230], ["M9", 121.982, 406.430], ["M9", 121.982, 409.630], ["M9", 121.982, 412.830], ["M9", 121.982, 416.030], ["M9", 127.864, 403.230], ["M9", 127.864, 406.430], ["M9", 127.864, 409.630], ["M9", 127.864, 412.830], ["M9", 127.864, 416.030], ["M9", 169.038, 53.230], ["M9", 169.038, 56.430], ["M9", 169.038, 59.630], ["M9", 169.038, 62.830], ["M9", 169.038, 66.030], ["M9", 174.920, 53.230], ["M9", 174.920, 56.430], ["M9", 174.920, 59.630], ["M9", 174.920, 62.830], ["M9", 174.920, 66.030], ["M9", 169.038, 153.230], ["M9", 169.038, 156.430], ["M9", 169.038, 159.630], ["M9", 169.038, 162.830], ["M9", 169.038, 166.030], ["M9", 174.920, 153.230], ["M9", 174.920, 156.430], ["M9", 174.920, 159.630], ["M9", 174.920, 162.830], ["M9", 174.920, 166.030], ["M9", 169.038, 253.230], ["M9", 169.038, 256.430], ["M9", 169.038, 259.630], ["M9", 169.038, 262.830], ["M9", 169.038, 266.030], ["M9", 174.920, 253.230], ["M9", 174.920, 256.430], ["M9", 174.920, 259.630], ["M9", 174.920, 262.830], ["M9", 174.920, 266.030], ["M9", 169.038, 353.230], ["M9", 169.038, 356.430], ["M9", 169.038, 359.630], ["M9", 169.038, 362.830], ["M9", 169.038, 366.030], ["M9", 174.920, 353.230], ["M9", 174.920, 356.430], ["M9", 174.920, 359.630], ["M9", 174.920, 362.830], ["M9", 174.920, 366.030], ["M9", 169.038, 452.816], ["M9", 169.038, 455.189], ["M9", 169.038, 457.562], ["M9", 169.038, 459.935], ["M9", 169.038, 462.308], ["M9", 174.920, 452.816], ["M9", 174.920, 455.189], ["M9", 174.920, 457.562], ["M9", 174.920, 459.935], ["M9", 174.920, 462.308], ["M9", 216.094, 4.281], ["M9", 216.094, 7.248], ["M9", 216.094, 10.214], ["M9", 216.094, 13.180], ["M9", 216.094, 16.147], ["M9", 221.976, 4.281], ["M9", 221.976, 7.248], ["M9", 221.976, 10.214], ["M9", 221.976, 13.180], ["M9", 221.976, 16.147], ["M9", 227.858, 4.281], ["M9", 227.858, 7.248], ["M9", 227.858, 10.214], ["M9", 227.858, 13.180], ["M9", 227.858, 16.147], ["M9", 216.094, 103.230], ["M9", 216.094, 106.430], ["M9", 216.094, 109.630], ["M9", 216.094, 112.830], ["M9", 216.094, 116.030], ["M9", 221.976, 103.230], ["M9", 221.976, 106.430], ["M9", 221.976, 109.630], ["M9", 221.976, 112.830], ["M9", 221.976, 116.030], ["M9", 227.858, 103.230], ["M9", 227.858, 106.430], ["M9", 227.858, 109.630], ["M9", 227.858, 112.830], ["M9", 227.858, 116.030], ["M9", 216.094, 203.230], ["M9", 216.094, 206.430], ["M9", 216.094, 209.630], ["M9", 216.094, 212.830], ["M9", 216.094, 216.030], ["M9", 221.976, 203.230], ["M9", 221.976, 206.430], ["M9", 221.976, 209.630], ["M9", 221.976, 212.830], ["M9", 221.976, 216.030], ["M9", 227.858, 203.230], ["M9", 227.858, 206.430], ["M9", 227.858, 209.630], ["M9", 227.858, 212.830], ["M9", 227.858, 216.030], ["M9", 216.094, 303.230], ["M9", 216.094, 306.430], ["M9", 216.094, 309.630], ["M9", 216.094, 312.830], ["M9", 216.094, 316.030], ["M9", 221.976, 303.230], ["M9", 221.976, 306.430], ["M9", 221.976, 309.630], ["M9", 221.976, 312.830], ["M9", 221.976, 316.030], ["M9", 227.858, 303.230], ["M9", 227.858, 306.430], ["M9", 227.858, 309.630], ["M9", 227.858, 312.830], ["M9", 227.858, 316.030], ["M9", 216.094, 403.230], ["M9", 216.094, 406.430], ["M9", 216.094, 409.630], ["M9", 216.094, 412.830], ["M9", 216.094, 416.030], ["M9", 221.976, 403.230], ["M9", 221.976, 406.430], ["M9", 221.976, 409.630], ["M9", 221.976, 412.830], ["M9", 221.976, 416.030], ["M9", 227.858, 403.230], ["M9", 227.858, 406.430], ["M9", 227.858, 409.630], ["M9", 227.858, 412.830], ["M9", 227.858, 416.030], ["M9", 269.032, 53.230], ["M9", 269.032, 56.430], ["M9", 269.032, 59.630], ["M9", 269.032, 62.830], ["M9", 269.032, 66.030], ["M9", 274.914, 53.230], ["M9", 274.914, 56.430], ["M9", 274.914, 59.630], ["M9", 274.914, 62.830], ["M9", 274.914, 66.030], ["M9", 269.032, 153.230], ["M9", 269.032, 156.430], ["M9", 269.032, 159.630], ["M9", 269.032, 162.830], ["M9", 269.032, 166.030], ["M9", 274.914, 153.230], ["M9", 274.914, 156.430], ["M9", 274.914, 159.630], ["M9", 274.914, 162.830], ["M9", 274.914, 166.030], ["M9", 269.032, 253.230], ["M9", 269.032, 256.430], ["M9", 269.032, 259.630], ["M9", 269.032, 262.830], ["M9", 269.032, 266.030], ["M9", 274.914, 253.230], ["M9", 274.914, 256.430], ["M9", 274.914, 259.630], ["M9", 274.914, 262.830], ["M9", 274.914, 266.030], ["M9", 269.032, 353.230], ["M9", 269.032, 356.430], ["M9", 269.032, 359.630], ["M9", 269.032, 362.830], ["M9", 269.032, 366.030], ["M9", 274.914, 353.230], ["M9", 274.914, 356.430], ["M9", 274.914, 359.630], ["M9", 274.914, 362.830], ["M9", 274.914, 366.030], ["M9", 269.032, 452.816], ["M9", 269.032, 455.189], ["M9", 269.032, 457.562], ["M9", 269.032, 459.935], ["M9", 269.032, 462.308], ["M9", 274.914, 452.816], ["M9", 274.914, 455.189], ["M9", 274.914, 457.562], ["M9", 274.914, 459.935], ["M9", 274.914, 462.308]]
sources.VSS = [["M9", 19.047, 53.230], ["M9", 19.047, 56.430], ["M9", 19.047, 59.630], ["M9", 19.047, 62.830], ["M9", 19.047, 66.030], ["M9", 24.929, 53.230], ["M9", 24.929, 56.430], ["M9", 24.929, 59.630], ["M9", 24.929, 62.830], ["M9", 24.929, 66.030], ["M9", 19.047, 153.230], ["M9", 19.047, 156.430], ["M9", 19.047, 159.630], ["M9", 19.047, 162.830], ["M9", 19.047, 166.030], ["M9", 24.929, 153.230], ["M9", 24.929, 156.430], ["M9", 24.929, 159.630], ["M9", 24.929, 162.830], ["M9", 24.929, 166.030], ["M9", 19.047, 253.230], ["M9", 19.047, 256.430], ["M9", 19.047, 259.630], ["M9", 19.047, 262.830], ["M9", 19.047, 266.030], ["M9", 24.929, 253.230], ["M9", 24.929, 256.430], ["M9", 24.929, 259.630], ["M9", 24.929, 262.830], ["M9", 24.929, 266.030], ["M9", 19.047, 353.230], ["M9", 19.047, 356.430], ["M9", 19.047, 359.630], ["M9", 19.047, 362.830], ["M9", 19.047, 366.030], ["M9", 24.929, 353.230], ["M9", 24.929, 356.430], ["M9", 24.929, 359.630], ["M9", 24.929, 362.830], ["M9", 24.929, 366.030], ["M9", 19.047, 453.111], ["M9", 19.047, 456.072], ["M9", 19.047, 459.033], ["M9", 19.047, 461.993], ["M9", 19.047, 464.954], ["M9", 24.929, 453.111], ["M9", 24.929, 456.072], ["M9", 24.929, 459.033], ["M9", 24.929, 461.993], ["M9", 24.929, 464.954], ["M9", 66.103, 6.928], ["M9", 66.103, 9.306], ["M9", 66.103, 11.684], ["M9", 66.103, 14.063], ["M9", 66.103, 16.441], ["M9", 71.985, 6.928], ["M9", 71.985, 9.306], ["M9", 71.985, 11.684], ["M9", 71.985, 14.063], ["M9", 71.985, 16.441], ["M9", 77.867, 6.928], ["M9", 77.867, 9.306], ["M9", 77.867, 11.684], ["M9", 77.867, 14.063], ["M9", 77.867, 16.441], ["M9", 66.103, 103.230], ["M9", 66.103, 106.430], ["M9", 66.103, 109.630], ["M9", 66.103, 112.830], ["M9", 66.103, 116.030], ["M9", 71.985, 103.230], ["M9", 71.985, 106.430], ["M9", 71.985, 109.630], ["M9", 71.985, 112.830], ["M9", 71.985, 116.030], ["M9", 77.867, 103.230], ["M9", 77.867, 106.430], ["M9", 77.867, 109.630], ["M9", 77.867, 112.830], ["M9", 77.867, 116.030], ["M9", 66.103, 203.230], ["M9", 66.103, 206.430], ["M9", 66.103, 209.630], ["M9", 66.103, 212.830], ["M9", 66.103, 216.030], ["M9", 71.985, 203.230], ["M9", 71.985, 206.430], ["M9", 71.985, 209.630], ["M9", 71.985, 212.830], ["M9", 71.985, 216.030], ["M9", 77.867, 203.230], ["M9", 77.867, 206.430], ["M9", 77.867, 209.630], ["M9", 77.867, 212.830], ["M9", 77.867, 216.030], ["M9", 66.103, 303.230], ["M9", 66.103, 306.430], ["M9", 66.103, 309.630], ["M9", 66.103, 312.830], ["M9", 66.103, 316.030], ["M9", 71.985, 303.230], ["M9", 71.985, 306.430], ["M9", 71.985, 309.630], ["M9", 71.985, 312.830], ["M9", 71.985, 316.030], ["M9", 77.867, 303.230], ["M9", 77.867, 306.430], ["M9", 77.867, 309.630], ["M9", 77.867, 312.830], ["M9", 77.867, 316.030], ["M9", 66.103, 403.230], ["M9", 66.103, 406.430], ["M9", 66.103, 409.630], ["M9", 66.103, 412.830], ["M9", 66.103, 416.030], ["M9", 71.985, 403.230], ["M9", 71.985, 406.430], ["M9", 71.985, 409.630], ["M9", 71.985, 412.830], ["M9", 71.985, 416.030], ["M9", 77.867, 403.230], ["M9", 77.867, 406.430], ["M9", 77.867, 409.630], ["M9", 77.867, 412.830], ["M9", 77.867, 416.030], ["M9", 119.041, 53.230], ["M9", 119.041, 56.430], ["M9", 119.041, 59.630], ["M9", 119.041, 62.830], ["M9", 119.041, 66.030], ["M9", 124.923, 53.230], ["M9", 124.923, 56.430], ["M9", 124.923, 59.630], ["M9", 124.923, 62.830], ["M9", 124.923, 66.030], ["M9", 119.041, 153.230], ["M9", 119.041, 156.430], ["M9", 119.041, 159.630], ["M9", 119.041, 162.830], ["M9", 119.041, 166.030], ["M9", 124.923, 153.230], ["M9", 124.923, 156.430], ["M9", 124.923, 159.630], ["M9", 124.923, 162.830], ["M9", 124.923, 166.030], ["M9", 119.041, 253.230], ["M9", 119.041, 256.430], ["M9", 119.041, 259.630], ["M9", 119.041, 262.830], ["M9", 119.041, 266.030], ["M9", 124.923, 253.230], ["M9", 124.923, 256.430], ["M9", 124.923, 259.630], ["M9", 124.923, 262.830], ["M9", 124.923, 266.030], ["M9", 119.041, 353.230], ["M9", 119.041, 356.430], ["M9", 119.041, 359.630], ["M9", 119.041, 362.830], ["M9", 119.041, 366.030], ["M9", 124.923, 353.230], ["M9", 124.923, 356.430], ["M9", 124.923, 359.630], ["M9", 124.923, 362.830], ["M9", 124.923, 366.030], ["M9", 119.041, 453.111], ["M9", 119.041, 456.072], ["M9", 119.041, 459.033], ["M9", 119.041, 461.993], ["M9", 119.041, 464.954], ["M9", 124.923, 453.111], ["M9", 124.923, 456.072], ["M9", 124.923, 459.033], ["M9", 124.923, 461.993], ["M9", 124.923, 464.954], ["M9", 166.097, 6.928], ["M9", 166.097, 9.306], ["M9", 166.097, 11.684], ["M9", 166.097, 14.063], ["M9", 166.097, 16.441], ["M9", 171.979, 6.928], ["M9", 171.979, 9.306], ["M9", 171.979, 11.684], ["M9", 171.979, 14.063], ["M9", 171.979, 16.441], ["M9", 177.861, 6.928], ["M9", 177.861, 9.306], ["M9", 177.861, 11.684], ["M9", 177.861, 14.063], ["M9", 177.861, 16.441], ["M9", 166.097, 103.230], ["M9", 166.097, 106.430], ["M9", 166.097, 109.630], ["M9", 166.097, 112.830], ["M9", 166.097, 116.030], ["M9", 171.979, 103.230], ["M9", 171.979, 106.430], ["M9", 171.979, 109.630], ["M9", 171.979, 112.830], ["M9", 171.979, 116.030], ["M9", 177.861, 103.230], ["M9", 177.861, 106.430], ["M9", 177.861, 109.630], ["M9", 177.861, 112.830], ["M9", 177.861, 116.030], ["M9", 166.097, 203.230], ["M9", 166.097, 206.430], ["M9", 166.097, 209.630], ["M9", 166.097, 212.830], ["M9", 166.097, 216.030], ["M9", 171.979, 203.230], ["M9", 171.979, 206.430], ["M9", 171.979, 209.630], ["M9", 171.979, 212.830], ["M9", 171.979, 216.030], ["M9", 177.861, 203.230], ["M9", 177.861, 206.430], ["M9", 177.861, 209.630], ["M9", 177.861, 212.830], ["M9", 177.861, 216.030], ["M9", 166.097, 303.230], ["M9", 166.097, 306.430], ["M9", 166.097, 309.630], ["M9", 166.097, 312.830], ["M9", 166.097, 316.030], ["M9", 171.979, 303.230], ["M9", 171.979, 306.430], ["M9", 171.979, 309.630], ["M9", 171.979, 312.830], ["M9", 171.979, 316.030], ["M9", 177.861, 303.230], ["M9", 177.861, 306.430], ["M9", 177.861, 309.630], ["M9", 177.861, 312.830], ["M9", 177.861, 316.030], ["M9", 166.097, 403.230], ["M9", 166.097, 406.430], ["M9", 166.097, 409.630], ["M9", 166.097, 412.830], ["M9", 166.097, 416.030], ["M9", 171.979, 403.230], ["M9", 171.979, 406.430], ["M9", 171.979, 409.630], ["M9", 171.979, 412.830], ["M9", 171.979, 416.030], ["M9", 177.861, 403.230], ["M9", 177.861, 406.430], ["M9", 177.861, 409.630], ["M9", 177.861, 412.830], ["M9", 177.861, 416.030], ["M9", 219.035, 53.230], ["M9", 219.035, 56.430], ["M9", 219.035, 59.630], ["M9", 219.035, 62.830], ["M9", 219.035, 66.030], ["M9", 224.917, 53.230], ["M9", 224.917, 56.430], ["M9", 224.917, 59.630], ["M9", 224.917, 62.830], ["M9", 224.917, 66.030], ["M9", 219.035, 153.230], ["M9", 219.035, 156.430], ["M9", 219.035, 159.630], ["M9", 219.035, 162.830], ["M9", 219.035, 166.030], ["M9", 224.917, 153.230], ["M9", 224.917, 156.430], ["M9", 224.917, 159.630], ["M9", 224.917, 162.830], ["M9", 224.917, 166.030], ["M9", 219.035, 253.230], ["M9", 219.035, 256.430], ["M9", 219.035, 259.630], ["M9", 219.035, 262.830], ["M9", 219.035, 266.030], ["M9", 224.917, 253.230], ["M9", 224.917, 256.430], ["M9", 224.917, 259.630], ["M9", 224.917, 262.830], ["M9", 224.917, 266.030], ["M9", 219.035, 353.230], ["M9", 219.035, 356.430], ["M9", 219.035, 359.630], ["M9", 219.035, 362.830], ["M9", 219.035, 366.030], ["M9", 224.917, 353.230], ["M9", 224.917, 356.430], ["M9", 224.917, 359.630], ["M9", 224.917, 362.830], ["M9", 224.917, 366.030], ["M9", 219.035, 453.111], ["M9", 219.035, 456.072], ["M9", 219.035, 459.033], ["M9", 219.035, 461.993], ["M9", 219.035, 464.954], ["M9", 224.917, 453.111], ["M9", 224.917, 456.072], ["M9", 224.917, 459.033], ["M9", 224.917, 461.993], ["M9", 224.917, 464.954], ["M9", 266.091, 6.928], ["M9", 266.091, 9.306], ["M9", 266.091, 11.684], ["M9", 266.091, 14.063], ["M9", 266.091, 16.441], ["M9", 271.973, 6.928], ["M9", 271.973, 9.306], ["M9", 271.973, 11.684], ["M9", 271.973, 14.063], ["M9", 271.973, 16.441], ["M9", 277.855, 6.928], ["M9", 277.855, 9.306], ["M9", 277.855, 11.684], ["M9", 277.855, 14.063], ["M9", 277.855, 16.441], ["M9", 266.091, 103.230], ["M9", 266.091, 106.430], ["M9", 266.091, 109.630], ["M9", 266.091, 112.830], ["M9", 266.091, 116.030], ["M9", 271.973, 103.230], ["M9", 271.973, 106.430], ["M9", 271.973, 109.630], ["M9", 271.973, 112.830], ["M9", 271.973, 116.030], ["M9", 277.855, 103.230], ["M9", 277.855, 106.430], ["M9", 277.855, 109.630], ["M9", 277.855, 112.830], ["M9", 277.855, 116.030], ["M9", 266.091, 203.230], ["M9", 266.091, 206.430], ["M9", 266.091, 209.630], ["M9", 266.091, 212.830], ["M9", 266.091, 216.030], ["M9", 271.973, 203.230], ["M9", 271.973, 206.430], ["M9", 271.973, 209.630], ["M9", 271.973, 212.830], ["M9", 271.973, 216.030], ["M9", 277.855, 203.230], ["M9", 277.855, 206.430], ["M9", 277.855, 209.630], ["M9", 277.855, 212.830], ["M9", 277.855, 216.030], ["M9", 266.091, 303.230], ["M9", 266.091, 306.430], ["M9", 266.091, 309.630], ["M9", 266.091, 312.830], ["M9", 266.091, 316.030], ["M9", 271.973, 303.230], ["M9", 271.973, 306.430], ["M9", 271.973, 309.630], ["M9", 271.973, 312.830], ["M9", 271.973, 316.030], ["M9", 277.855, 303.230], ["M9", 277.855, 306.430], ["M9", 277.855, 309.630], ["M9", 277.855, 312.830], ["M9", 277.855, 316.030], ["M9", 266.091, 403.230], ["M9", 266.091, 406.430], ["M9", 266.091, 409.630], ["M9", 266.091, 412.830], ["M9", 266.091, 416.030], ["M9", 271.973, 403.230], ["M9", 271.973, 406.430], ["M9", 271.973, 409.630], ["M9", 271.973, 412.830], ["M9", 271.973, 416.030], ["M9", 277.855, 403.230], ["M9", 277.855, 406.430], ["M9", 277.855, 409.630], ["M9", 277.855, 412.830], ["M9", 277.855, 416.030]]
