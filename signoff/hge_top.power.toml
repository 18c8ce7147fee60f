# Bump feed points of hge_top, written by flow/hge_top/bumps.py from the floorplan geometry
[power]
sources.VDD = [["M9", 12.756, 21.530], ["M9", 12.756, 24.730], ["M9", 12.756, 27.930], ["M9", 12.756, 31.130], ["M9", 12.756, 34.330], ["M9", 18.638, 21.530], ["M9", 18.638, 24.730], ["M9", 18.638, 27.930], ["M9", 18.638, 31.130], ["M9", 18.638, 34.330], ["M9", 24.520, 21.530], ["M9", 24.520, 24.730], ["M9", 24.520, 27.930], ["M9", 24.520, 31.130], ["M9", 24.520, 34.330], ["M9", 12.756, 121.530], ["M9", 12.756, 124.730], ["M9", 12.756, 127.930], ["M9", 12.756, 131.130], ["M9", 12.756, 134.330], ["M9", 18.638, 121.530], ["M9", 18.638, 124.730], ["M9", 18.638, 127.930], ["M9", 18.638, 131.130], ["M9", 18.638, 134.330], ["M9", 24.520, 121.530], ["M9", 24.520, 124.730], ["M9", 24.520, 127.930], ["M9", 24.520, 131.130], ["M9", 24.520, 134.330], ["M9", 12.756, 221.530], ["M9", 12.756, 224.730], ["M9", 12.756, 227.930], ["M9", 12.756, 231.130], ["M9", 12.756, 234.330], ["M9", 18.638, 221.530], ["M9", 18.638, 224.730], ["M9", 18.638, 227.930], ["M9", 18.638, 231.130], ["M9", 18.638, 234.330], ["M9", 24.520, 221.530], ["M9", 24.520, 224.730], ["M9", 24.520, 227.930], ["M9", 24.520, 231.130], ["M9", 24.520, 234.330], ["M9", 12.756, 321.530], ["M9", 12.756, 324.730], ["M9", 12.756, 327.930], ["M9", 12.756, 331.130], ["M9", 12.756, 334.330], ["M9", 18.638, 321.530], ["M9", 18.638, 324.730], ["M9", 18.638, 327.930], ["M9", 18.638, 331.130], ["M9", 18.638, 334.330], ["M9", 24.520, 321.530], ["M9", 24.520, 324.730], ["M9", 24.520, 327.930], ["M9", 24.520, 331.130], ["M9", 24.520, 334.330], ["M9", 65.694, 71.530], ["M9", 65.694, 74.730], ["M9", 65.694, 77.930], ["M9", 65.694, 81.130], ["M9", 65.694, 84.330], ["M9", 71.576, 71.530], ["M9", 71.576, 74.730], ["M9", 71.576, 77.930], ["M9", 71.576, 81.130], ["M9", 71.576, 84.330], ["M9", 65.694, 171.530], ["M9", 65.694, 174.730], ["M9", 65.694, 177.930], ["M9", 65.694, 181.130], ["M9", 65.694, 184.330], ["M9", 71.576, 171.530], ["M9", 71.576, 174.730], ["M9", 71.576, 177.930], ["M9", 71.576, 181.130], ["M9", 71.576, 184.330], ["M9", 65.694, 271.530], ["M9", 65.694, 274.730], ["M9", 65.694, 277.930], ["M9", 65.694, 281.130], ["M9", 65.694, 284.330], ["M9", 71.576, 271.530], ["M9", 71.576, 274.730], ["M9", 71.576, 277.930], ["M9", 71.576, 281.130], ["M9", 71.576, 284.330], ["M9", 112.750, 21.530], ["M9", 112.750, 24.730], ["M9", 112.750, 27.930], ["M9", 112.750, 31.130], ["M9", 112.750, 34.330], ["M9", 118.632, 21.530], ["M9", 118.632, 24.730], ["M9", 118.632, 27.930], ["M9", 118.632, 31.130], ["M9", 118.632, 34.330], ["M9", 124.514, 21.530], ["M9", 124.514, 24.730], ["M9", 124.514, 27.930], ["M9", 124.514, 31.130], ["M9", 124.514, 34.330], ["M9", 112.750, 121.530], ["M9", 112.750, 124.730], ["M9", 112.750, 127.930], ["M9", 112.750, 131.130], ["M9", 112.750, 134.330], ["M9", 118.632, 121.530], ["M9", 118.632, 124.730], ["M9", 118.632, 127.930], ["M9", 118.632, 131.130], ["M9", 118.632, 134.330], ["M9", 124.514, 121.530], ["M9", 124.514, 124.730], ["M9", 124.514, 127.930], ["M9", 124.514, 131.130], ["M9", 124.514, 134.330], ["M9", 112.750, 221.530], ["M9", 112.750, 224.730], ["M9", 112.750, 227.930], ["M9", 112.750, 231.130], ["M9", 112.750, 234.330], ["M9", 118.632, 221.530], ["M9", 118.632, 224.730], ["M9", 118.632, 227.930], ["M9", 118.632, 231.130], ["M9", 118.632, 234.330], ["M9", 124.514, 221.530], ["M9", 124.514, 224.730], ["M9", 124.514, 227.930], ["M9", 124.514, 231.130], ["M9", 124.514, 234.330], ["M9", 112.750, 321.530], ["M9", 112.750, 324.730], ["M9", 112.750, 327.930], ["M9", 112.750, 331.130], ["M9", 112.750, 334.330], ["M9", 118.632, 321.530], ["M9", 118.632, 324.730], ["M9", 118.632, 327.930], ["M9", 118.632, 331.130], ["M9", 118.632, 334.330], ["M9", 124.514, 321.530], ["M9", 124.514, 324.730], ["M9", 124.514, 327.930], ["M9", 124.514, 331.130], ["M9", 124.514, 334.330], ["M9", 165.688, 71.530], ["M9", 165.688, 74.730], ["M9", 165.688, 77.930], ["M9", 165.688, 81.130], ["M9", 165.688, 84.330], ["M9", 171.570, 71.530], ["M9", 171.570, 74.730], ["M9", 171.570, 77.930], ["M9", 171.570, 81.130], ["M9", 171.570, 84.330], ["M9", 165.688, 171.530], ["M9", 165.688, 174.730], ["M9", 165.688, 177.930], ["M9", 165.688, 181.130], ["M9", 165.688, 184.330], ["M9", 171.570, 171.530], ["M9", 171.570, 174.730], ["M9", 171.570, 177.930], ["M9", 171.570, 181.130], ["M9", 171.570, 184.330], ["M9", 165.688, 271.530], ["M9", 165.688, 274.730], ["M9", 165.688, 277.930], ["M9", 165.688, 281.130], ["M9", 165.688, 284.330], ["M9", 171.570, 271.530], ["M9", 171.570, 274.730], ["M9", 171.570, 277.930], ["M9", 171.570, 281.130], ["M9", 171.570, 284.330], ["M9", 212.744, 21.530], ["M9", 212.744, 24.730], ["M9", 212.744, 27.930], ["M9", 212.744, 31.130], ["M9", 212.744, 34.330], ["M9", 218.626, 21.530], ["M9", 218.626, 24.730], ["M9", 218.626, 27.930], ["M9", 218.626, 31.130], ["M9", 218.626, 34.330], ["M9", 224.508, 21.530], ["M9", 224.508, 24.730], ["M9", 224.508, 27.930], ["M9", 224.508, 31.130], ["M9", 224.508, 34.330], ["M9", 212.744, 121.530], ["M9", 212.744, 124.730], ["M9", 212.744, 127.930], ["M9", 212.744, 131.130], ["M9", 212.744, 134.330], ["M9", 218.626, 121.530], ["M9", 218.626, 124.730], ["M9", 218.626, 127.930], ["M9", 218.626, 131.130], ["M9", 218.626, 134.330], ["M9", 224.508, 121.530], ["M9", 224.508, 124.730], ["M9", 224.508, 127.930], ["M9", 224.508, 131.130], ["M9", 224.508, 134.330], ["M9", 212.744, 221.530], ["M9", 212.744, 224.730], ["M9", 212.744, 227.930], ["M9", 212.744, 231.130], ["M9", 212.744, 234.330], ["M9", 218.626, 221.530], ["M9", 218.626, 224.730], ["M9", 218.626, 227.930], ["M9", 218.626, 231.130], ["M9", 218.626, 234.330], ["M9", 224.508, 221.530], ["M9", 224.508, 224.730], ["M9", 224.508, 227.930], ["M9", 224.508, 231.130], ["M9", 224.508, 234.330], ["M9", 212.744, 321.530], ["M9", 212.744, 324.730], ["M9", 212.744, 327.930], ["M9", 212.744, 331.130], ["M9", 212.744, 334.330], ["M9", 218.626, 321.530], ["M9", 218.626, 324.730], ["M9", 218.626, 327.930], ["M9", 218.626, 331.130], ["M9", 218.626, 334.330], ["M9", 224.508, 321.530], ["M9", 224.508, 324.730], ["M9", 224.508, 327.930], ["M9", 224.508, 331.130], ["M9", 224.508, 334.330]]
sources.VSS = [["M9", 15.697, 71.530], ["M9", 15.697, 74.730], ["M9", 15.697, 77.930], ["M9", 15.697, 81.130], ["M9", 15.697, 84.330], ["M9", 21.579, 71.530], ["M9", 21.579, 74.730], ["M9", 21.579, 77.930], ["M9", 21.579, 81.130], ["M9", 21.579, 84.330], ["M9", 15.697, 171.530], ["M9", 15.697, 174.730], ["M9", 15.697, 177.930], ["M9", 15.697, 181.130], ["M9", 15.697, 184.330], ["M9", 21.579, 171.530], ["M9", 21.579, 174.730], ["M9", 21.579, 177.930], ["M9", 21.579, 181.130], ["M9", 21.579, 184.330], ["M9", 15.697, 271.530], ["M9", 15.697, 274.730], ["M9", 15.697, 277.930], ["M9", 15.697, 281.130], ["M9", 15.697, 284.330], ["M9", 21.579, 271.530], ["M9", 21.579, 274.730], ["M9", 21.579, 277.930], ["M9", 21.579, 281.130], ["M9", 21.579, 284.330], ["M9", 62.753, 21.530], ["M9", 62.753, 24.730], ["M9", 62.753, 27.930], ["M9", 62.753, 31.130], ["M9", 62.753, 34.330], ["M9", 68.635, 21.530], ["M9", 68.635, 24.730], ["M9", 68.635, 27.930], ["M9", 68.635, 31.130], ["M9", 68.635, 34.330], ["M9", 74.517, 21.530], ["M9", 74.517, 24.730], ["M9", 74.517, 27.930], ["M9", 74.517, 31.130], ["M9", 74.517, 34.330], ["M9", 62.753, 121.530], ["M9", 62.753, 124.730], ["M9", 62.753, 127.930], ["M9", 62.753, 131.130], ["M9", 62.753, 134.330], ["M9", 68.635, 121.530], ["M9", 68.635, 124.730], ["M9", 68.635, 127.930], ["M9", 68.635, 131.130], ["M9", 68.635, 134.330], ["M9", 74.517, 121.530], ["M9", 74.517, 124.730], ["M9", 74.517, 127.930], ["M9", 74.517, 131.130], ["M9", 74.517, 134.330], ["M9", 62.753, 221.530], ["M9", 62.753, 224.730], ["M9", 62.753, 227.930], ["M9", 62.753, 231.130], ["M9", 62.753, 234.330], ["M9", 68.635, 221.530], ["M9", 68.635, 224.730], ["M9", 68.635, 227.930], ["M9", 68.635, 231.130], ["M9", 68.635, 234.330], ["M9", 74.517, 221.530], ["M9", 74.517, 224.730], ["M9", 74.517, 227.930], ["M9", 74.517, 231.130], ["M9", 74.517, 234.330], ["M9", 62.753, 321.530], ["M9", 62.753, 324.730], ["M9", 62.753, 327.930], ["M9", 62.753, 331.130], ["M9", 62.753, 334.330], ["M9", 68.635, 321.530], ["M9", 68.635, 324.730], ["M9", 68.635, 327.930], ["M9", 68.635, 331.130], ["M9", 68.635, 334.330], ["M9", 74.517, 321.530], ["M9", 74.517, 324.730], ["M9", 74.517, 327.930], ["M9", 74.517, 331.130], ["M9", 74.517, 334.330], ["M9", 115.691, 71.530], ["M9", 115.691, 74.730], ["M9", 115.691, 77.930], ["M9", 115.691, 81.130], ["M9", 115.691, 84.330], ["M9", 121.573, 71.530], ["M9", 121.573, 74.730], ["M9", 121.573, 77.930], ["M9", 121.573, 81.130], ["M9", 121.573, 84.330], ["M9", 115.691, 171.530], ["M9", 115.691, 174.730], ["M9", 115.691, 177.930], ["M9", 115.691, 181.130], ["M9", 115.691, 184.330], ["M9", 121.573, 171.530], ["M9", 121.573, 174.730], ["M9", 121.573, 177.930], ["M9", 121.573, 181.130], ["M9", 121.573, 184.330], ["M9", 115.691, 271.530], ["M9", 115.691, 274.730], ["M9", 115.691, 277.930], ["M9", 115.691, 281.130], ["M9", 115.691, 284.330], ["M9", 121.573, 271.530], ["M9", 121.573, 274.730], ["M9", 121.573, 277.930], ["M9", 121.573, 281.130], ["M9", 121.573, 284.330], ["M9", 162.747, 21.530], ["M9", 162.747, 24.730], ["M9", 162.747, 27.930], ["M9", 162.747, 31.130], ["M9", 162.747, 34.330], ["M9", 168.629, 21.530], ["M9", 168.629, 24.730], ["M9", 168.629, 27.930], ["M9", 168.629, 31.130], ["M9", 168.629, 34.330], ["M9", 174.511, 21.530], ["M9", 174.511, 24.730], ["M9", 174.511, 27.930], ["M9", 174.511, 31.130], ["M9", 174.511, 34.330], ["M9", 162.747, 121.530], ["M9", 162.747, 124.730], ["M9", 162.747, 127.930], ["M9", 162.747, 131.130], ["M9", 162.747, 134.330], ["M9", 168.629, 121.530], ["M9", 168.629, 124.730], ["M9", 168.629, 127.930], ["M9", 168.629, 131.130], ["M9", 168.629, 134.330], ["M9", 174.511, 121.530], ["M9", 174.511, 124.730], ["M9", 174.511, 127.930], ["M9", 174.511, 131.130], ["M9", 174.511, 134.330], ["M9", 162.747, 221.530], ["M9", 162.747, 224.730], ["M9", 162.747, 227.930], ["M9", 162.747, 231.130], ["M9", 162.747, 234.330], ["M9", 168.629, 221.530], ["M9", 168.629, 224.730], ["M9", 168.629, 227.930], ["M9", 168.629, 231.130], ["M9", 168.629, 234.330], ["M9", 174.511, 221.530], ["M9", 174.511, 224.730], ["M9", 174.511, 227.930], ["M9", 174.511, 231.130], ["M9", 174.511, 234.330], ["M9", 162.747, 321.530], ["M9", 162.747, 324.730], ["M9", 162.747, 327.930], ["M9", 162.747, 331.130], ["M9", 162.747, 334.330], ["M9", 168.629, 321.530], ["M9", 168.629, 324.730], ["M9", 168.629, 327.930], ["M9", 168.629, 331.130], ["M9", 168.629, 334.330], ["M9", 174.511, 321.530], ["M9", 174.511, 324.730], ["M9", 174.511, 327.930], ["M9", 174.511, 331.130], ["M9", 174.511, 334.330], ["M9", 215.685, 71.530], ["M9", 215.685, 74.730], ["M9", 215.685, 77.930], ["M9", 215.685, 81.130], ["M9", 215.685, 84.330], ["M9", 221.567, 71.530], ["M9", 221.567, 74.730], ["M9", 221.567, 77.930], ["M9", 221.567, 81.130], ["M9", 221.567, 84.330], ["M9", 215.685, 171.530], ["M9", 215.685, 174.730], ["M9", 215.685, 177.930], ["M9", 215.685, 181.130], ["M9", 215.685, 184.330], ["M9", 221.567, 171.530], ["M9", 221.567, 174.730], ["M9", 221.567, 177.930], ["M9", 221.567, 181.130], ["M9", 221.567, 184.330], ["M9", 215.685, 271.530], ["M9", 215.685, 274.730], ["M9", 215.685, 277.930], ["M9", 215.685, 281.130], ["M9", 215.685, 284.330], ["M9", 221.567, 271.530], ["M9", 221.567, 274.730], ["M9", 221.567, 277.930], ["M9", 221.567, 281.130], ["M9", 221.567, 284.330]]
