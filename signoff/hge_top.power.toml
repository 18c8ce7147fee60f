# Bump feed points of hge_top, written by flow/hge_top/bumps.py from the floorplan geometry
[power]
sources.VDD = [["M9", 12.756, 21.665], ["M9", 12.756, 24.865], ["M9", 12.756, 28.065], ["M9", 12.756, 31.265], ["M9", 12.756, 34.465], ["M9", 18.638, 21.665], ["M9", 18.638, 24.865], ["M9", 18.638, 28.065], ["M9", 18.638, 31.265], ["M9", 18.638, 34.465], ["M9", 24.520, 21.665], ["M9", 24.520, 24.865], ["M9", 24.520, 28.065], ["M9", 24.520, 31.265], ["M9", 24.520, 34.465], ["M9", 12.756, 121.665], ["M9", 12.756, 124.865], ["M9", 12.756, 128.065], ["M9", 12.756, 131.265], ["M9", 12.756, 134.465], ["M9", 18.638, 121.665], ["M9", 18.638, 124.865], ["M9", 18.638, 128.065], ["M9", 18.638, 131.265], ["M9", 18.638, 134.465], ["M9", 24.520, 121.665], ["M9", 24.520, 124.865], ["M9", 24.520, 128.065], ["M9", 24.520, 131.265], ["M9", 24.520, 134.465], ["M9", 12.756, 221.665], ["M9", 12.756, 224.865], ["M9", 12.756, 228.065], ["M9", 12.756, 231.265], ["M9", 12.756, 234.465], ["M9", 18.638, 221.665], ["M9", 18.638, 224.865], ["M9", 18.638, 228.065], ["M9", 18.638, 231.265], ["M9", 18.638, 234.465], ["M9", 24.520, 221.665], ["M9", 24.520, 224.865], ["M9", 24.520, 228.065], ["M9", 24.520, 231.265], ["M9", 24.520, 234.465], ["M9", 12.756, 321.665], ["M9", 12.756, 324.865], ["M9", 12.756, 328.065], ["M9", 12.756, 331.265], ["M9", 12.756, 334.465], ["M9", 18.638, 321.665], ["M9", 18.638, 324.865], ["M9", 18.638, 328.065], ["M9", 18.638, 331.265], ["M9", 18.638, 334.465], ["M9", 24.520, 321.665], ["M9", 24.520, 324.865], ["M9", 24.520, 328.065], ["M9", 24.520, 331.265], ["M9", 24.520, 334.465], ["M9", 65.694, 71.665], ["M9", 65.694, 74.865], ["M9", 65.694, 78.065], ["M9", 65.694, 81.265], ["M9", 65.694, 84.465], ["M9", 71.576, 71.665], ["M9", 71.576, 74.865], ["M9", 71.576, 78.065], ["M9", 71.576, 81.265], ["M9", 71.576, 84.465], ["M9", 65.694, 171.665], ["M9", 65.694, 174.865], ["M9", 65.694, 178.065], ["M9", 65.694, 181.265], ["M9", 65.694, 184.465], ["M9", 71.576, 171.665], ["M9", 71.576, 174.865], ["M9", 71.576, 178.065], ["M9", 71.576, 181.265], ["M9", 71.576, 184.465], ["M9", 65.694, 271.665], ["M9", 65.694, 274.865], ["M9", 65.694, 278.065], ["M9", 65.694, 281.265], ["M9", 65.694, 284.465], ["M9", 71.576, 271.665], ["M9", 71.576, 274.865], ["M9", 71.576, 278.065], ["M9", 71.576, 281.265], ["M9", 71.576, 284.465], ["M9", 112.750, 21.665], ["M9", 112.750, 24.865], ["M9", 112.750, 28.065], ["M9", 112.750, 31.265], ["M9", 112.750, 34.465], ["M9", 118.632, 21.665], ["M9", 118.632, 24.865], ["M9", 118.632, 28.065], ["M9", 118.632, 31.265], ["M9", 118.632, 34.465], ["M9", 124.514, 21.665], ["M9", 124.514, 24.865], ["M9", 124.514, 28.065], ["M9", 124.514, 31.265], ["M9", 124.514, 34.465], ["M9", 112.750, 121.665], ["M9", 112.750, 124.865], ["M9", 112.750, 128.065], ["M9", 112.750, 131.265], ["M9", 112.750, 134.465], ["M9", 118.632, 121.665], ["M9", 118.632, 124.865], ["M9", 118.632, 128.065], ["M9", 118.632, 131.265], ["M9", 118.632, 134.465], ["M9", 124.514, 121.665], ["M9", 124.514, 124.865], ["M9", 124.514, 128.065], ["M9", 124.514, 131.265], ["M9", 124.514, 134.465], ["M9", 112.750, 221.665], ["M9", 112.750, 224.865], ["M9", 112.750, 228.065], ["M9", 112.750, 231.265], ["M9", 112.750, 234.465], ["M9", 118.632, 221.665], ["M9", 118.632, 224.865], ["M9", 118.632, 228.065], ["M9", 118.632, 231.265], ["M9", 118.632, 234.465], ["M9", 124.514, 221.665], ["M9", 124.514, 224.865], ["M9", 124.514, 228.065], ["M9", 124.514, 231.265], ["M9", 124.514, 234.465], ["M9", 112.750, 321.665], ["M9", 112.750, 324.865], ["M9", 112.750, 328.065], ["M9", 112.750, 331.265], ["M9", 112.750, 334.465], ["M9", 118.632, 321.665], ["M9", 118.632, 324.865], ["M9", 118.632, 328.065], ["M9", 118.632, 331.265], ["M9", 118.632, 334.465], ["M9", 124.514, 321.665], ["M9", 124.514, 324.865], ["M9", 124.514, 328.065], ["M9", 124.514, 331.265], ["M9", 124.514, 334.465], ["M9", 165.688, 71.665], ["M9", 165.688, 74.865], ["M9", 165.688, 78.065], ["M9", 165.688, 81.265], ["M9", 165.688, 84.465], ["M9", 171.570, 71.665], ["M9", 171.570, 74.865], ["M9", 171.570, 78.065], ["M9", 171.570, 81.265], ["M9", 171.570, 84.465], ["M9", 165.688, 171.665], ["M9", 165.688, 174.865], ["M9", 165.688, 178.065], ["M9", 165.688, 181.265], ["M9", 165.688, 184.465], ["M9", 171.570, 171.665], ["M9", 171.570, 174.865], ["M9", 171.570, 178.065], ["M9", 171.570, 181.265], ["M9", 171.570, 184.465], ["M9", 165.688, 271.665], ["M9", 165.688, 274.865], ["M9", 165.688, 278.065], ["M9", 165.688, 281.265], ["M9", 165.688, 284.465], ["M9", 171.570, 271.665], ["M9", 171.570, 274.865], ["M9", 171.570, 278.065], ["M9", 171.570, 281.265], ["M9", 171.570, 284.465], ["M9", 212.744, 21.665], ["M9", 212.744, 24.865], ["M9", 212.744, 28.065], ["M9", 212.744, 31.265], ["M9", 212.744, 34.465], ["M9", 218.626, 21.665], ["M9", 218.626, 24.865], ["M9", 218.626, 28.065], ["M9", 218.626, 31.265], ["M9", 218.626, 34.465], ["M9", 224.508, 21.665], ["M9", 224.508, 24.865], ["M9", 224.508, 28.065], ["M9", 224.508, 31.265], ["M9", 224.508, 34.465], ["M9", 212.744, 121.665], ["M9", 212.744, 124.865], ["M9", 212.744, 128.065], ["M9", 212.744, 131.265], ["M9", 212.744, 134.465], ["M9", 218.626, 121.665], ["M9", 218.626, 124.865], ["M9", 218.626, 128.065], ["M9", 218.626, 131.265], ["M9", 218.626, 134.465], ["M9", 224.508, 121.665], ["M9", 224.508, 124.865], ["M9", 224.508, 128.065], ["M9", 224.508, 131.265], ["M9", 224.508, 134.465], ["M9", 212.744, 221.665], ["M9", 212.744, 224.865], ["M9", 212.744, 228.065], ["M9", 212.744, 231.265], ["M9", 212.744, 234.465], ["M9", 218.626, 221.665], ["M9", 218.626, 224.865], ["M9", 218.626, 228.065], ["M9", 218.626, 231.265], ["M9", 218.626, 234.465], ["M9", 224.508, 221.665], ["M9", 224.508, 224.865], ["M9", 224.508, 228.065], ["M9", 224.508, 231.265], ["M9", 224.508, 234.465], ["M9", 212.744, 321.665], ["M9", 212.744, 324.865], ["M9", 212.744, 328.065], ["M9", 212.744, 331.265], ["M9", 212.744, 334.465], ["M9", 218.626, 321.665], ["M9", 218.626, 324.865], ["M9", 218.626, 328.065], ["M9", 218.626, 331.265], ["M9", 218.626, 334.465], ["M9", 224.508, 321.665], ["M9", 224.508, 324.865], ["M9", 224.508, 328.065], ["M9", 224.508, 331.265], ["M9", 224.508, 334.465]]
sources.VSS = [["M9", 15.697, 71.665], ["M9", 15.697, 74.865], ["M9", 15.697, 78.065], ["M9", 15.697, 81.265], ["M9", 15.697, 84.465], ["M9", 21.579, 71.665], ["M9", 21.579, 74.865], ["M9", 21.579, 78.065], ["M9", 21.579, 81.265], ["M9", 21.579, 84.465], ["M9", 15.697, 171.665], ["M9", 15.697, 174.865], ["M9", 15.697, 178.065], ["M9", 15.697, 181.265], ["M9", 15.697, 184.465], ["M9", 21.579, 171.665], ["M9", 21.579, 174.865], ["M9", 21.579, 178.065], ["M9", 21.579, 181.265], ["M9", 21.579, 184.465], ["M9", 15.697, 271.665], ["M9", 15.697, 274.865], ["M9", 15.697, 278.065], ["M9", 15.697, 281.265], ["M9", 15.697, 284.465], ["M9", 21.579, 271.665], ["M9", 21.579, 274.865], ["M9", 21.579, 278.065], ["M9", 21.579, 281.265], ["M9", 21.579, 284.465], ["M9", 62.753, 21.665], ["M9", 62.753, 24.865], ["M9", 62.753, 28.065], ["M9", 62.753, 31.265], ["M9", 62.753, 34.465], ["M9", 68.635, 21.665], ["M9", 68.635, 24.865], ["M9", 68.635, 28.065], ["M9", 68.635, 31.265], ["M9", 68.635, 34.465], ["M9", 74.517, 21.665], ["M9", 74.517, 24.865], ["M9", 74.517, 28.065], ["M9", 74.517, 31.265], ["M9", 74.517, 34.465], ["M9", 62.753, 121.665], ["M9", 62.753, 124.865], ["M9", 62.753, 128.065], ["M9", 62.753, 131.265], ["M9", 62.753, 134.465], ["M9", 68.635, 121.665], ["M9", 68.635, 124.865], ["M9", 68.635, 128.065], ["M9", 68.635, 131.265], ["M9", 68.635, 134.465], ["M9", 74.517, 121.665], ["M9", 74.517, 124.865], ["M9", 74.517, 128.065], ["M9", 74.517, 131.265], ["M9", 74.517, 134.465], ["M9", 62.753, 221.665], ["M9", 62.753, 224.865], ["M9", 62.753, 228.065], ["M9", 62.753, 231.265], ["M9", 62.753, 234.465], ["M9", 68.635, 221.665], ["M9", 68.635, 224.865], ["M9", 68.635, 228.065], ["M9", 68.635, 231.265], ["M9", 68.635, 234.465], ["M9", 74.517, 221.665], ["M9", 74.517, 224.865], ["M9", 74.517, 228.065], ["M9", 74.517, 231.265], ["M9", 74.517, 234.465], ["M9", 62.753, 321.665], ["M9", 62.753, 324.865], ["M9", 62.753, 328.065], ["M9", 62.753, 331.265], ["M9", 62.753, 334.465], ["M9", 68.635, 321.665], ["M9", 68.635, 324.865], ["M9", 68.635, 328.065], ["M9", 68.635, 331.265], ["M9", 68.635, 334.465], ["M9", 74.517, 321.665], ["M9", 74.517, 324.865], ["M9", 74.517, 328.065], ["M9", 74.517, 331.265], ["M9", 74.517, 334.465], ["M9", 115.691, 71.665], ["M9", 115.691, 74.865], ["M9", 115.691, 78.065], ["M9", 115.691, 81.265], ["M9", 115.691, 84.465], ["M9", 121.573, 71.665], ["M9", 121.573, 74.865], ["M9", 121.573, 78.065], ["M9", 121.573, 81.265], ["M9", 121.573, 84.465], ["M9", 115.691, 171.665], ["M9", 115.691, 174.865], ["M9", 115.691, 178.065], ["M9", 115.691, 181.265], ["M9", 115.691, 184.465], ["M9", 121.573, 171.665], ["M9", 121.573, 174.865], ["M9", 121.573, 178.065], ["M9", 121.573, 181.265], ["M9", 121.573, 184.465], ["M9", 115.691, 271.665], ["M9", 115.691, 274.865], ["M9", 115.691, 278.065], ["M9", 115.691, 281.265], ["M9", 115.691, 284.465], ["M9", 121.573, 271.665], ["M9", 121.573, 274.865], ["M9", 121.573, 278.065], ["M9", 121.573, 281.265], ["M9", 121.573, 284.465], ["M9", 162.747, 21.665], ["M9", 162.747, 24.865], ["M9", 162.747, 28.065], ["M9", 162.747, 31.265], ["M9", 162.747, 34.465], ["M9", 168.629, 21.665], ["M9", 168.629, 24.865], ["M9", 168.629, 28.065], ["M9", 168.629, 31.265], ["M9", 168.629, 34.465], ["M9", 174.511, 21.665], ["M9", 174.511, 24.865], ["M9", 174.511, 28.065], ["M9", 174.511, 31.265], ["M9", 174.511, 34.465], ["M9", 162.747, 121.665], ["M9", 162.747, 124.865], ["M9", 162.747, 128.065], ["M9", 162.747, 131.265], ["M9", 162.747, 134.465], ["M9", 168.629, 121.665], ["M9", 168.629, 124.865], ["M9", 168.629, 128.065], ["M9", 168.629, 131.265], ["M9", 168.629, 134.465], ["M9", 174.511, 121.665], ["M9", 174.511, 124.865], ["M9", 174.511, 128.065], ["M9", 174.511, 131.265], ["M9", 174.511, 134.465], ["M9", 162.747, 221.665], ["M9", 162.747, 224.865], ["M9", 162.747, 228.065], ["M9", 162.747, 231.265], ["M9", 162.747, 234.465], ["M9", 168.629, 221.665], ["M9", 168.629, 224.865], ["M9", 168.629, 228.065], ["M9", 168.629, 231.265], ["M9", 168.629, 234.465], ["M9", 174.511, 221.665], ["M9", 174.511, 224.865], ["M9", 174.511, 228.065], ["M9", 174.511, 231.265], ["M9", 174.511, 234.465], ["M9", 162.747, 321.665], ["M9", 162.747, 324.865], ["M9", 162.747, 328.065], ["M9", 162.747, 331.265], ["M9", 162.747, 334.465], ["M9", 168.629, 321.665], ["M9", 168.629, 324.865], ["M9", 168.629, 328.065], ["M9", 168.629, 331.265], ["M9", 168.629, 334.465], ["M9", 174.511, 321.665], ["M9", 174.511, 324.865], ["M9", 174.511, 328.065], ["M9", 174.511, 331.265], ["M9", 174.511, 334.465], ["M9", 215.685, 71.665], ["M9", 215.685, 74.865], ["M9", 215.685, 78.065], ["M9", 215.685, 81.265], ["M9", 215.685, 84.465], ["M9", 221.567, 71.665], ["M9", 221.567, 74.865], ["M9", 221.567, 78.065], ["M9", 221.567, 81.265], ["M9", 221.567, 84.465], ["M9", 215.685, 171.665], ["M9", 215.685, 174.865], ["M9", 215.685, 178.065], ["M9", 215.685, 181.265], ["M9", 215.685, 184.465], ["M9", 221.567, 171.665], ["M9", 221.567, 174.865], ["M9", 221.567, 178.065], ["M9", 221.567, 181.265], ["M9", 221.567, 184.465], ["M9", 215.685, 271.665], ["M9", 215.685, 274.865], ["M9", 215.685, 278.065], ["M9", 215.685, 281.265], ["M9", 215.685, 284.465], ["M9", 221.567, 271.665], ["M9", 221.567, 274.865], ["M9", 221.567, 278.065], ["M9", 221.567, 281.265], ["M9", 221.567, 284.465]]
