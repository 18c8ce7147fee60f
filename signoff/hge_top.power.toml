# Bump feed points of hge_top, written by flow/hge_top/bumps.py from the floorplan geometry
[power]
sources.VDD = [["M9", 15.513, 21.665], ["M9", 15.513, 24.865], ["M9", 15.513, 28.065], ["M9", 15.513, 31.265], ["M9", 15.513, 34.465], ["M9", 21.763, 21.665], ["M9", 21.763, 24.865], ["M9", 21.763, 28.065], ["M9", 21.763, 31.265], ["M9", 21.763, 34.465], ["M9", 15.513, 121.665], ["M9", 15.513, 124.865], ["M9", 15.513, 128.065], ["M9", 15.513, 131.265], ["M9", 15.513, 134.465], ["M9", 21.763, 121.665], ["M9", 21.763, 124.865], ["M9", 21.763, 128.065], ["M9", 21.763, 131.265], ["M9", 21.763, 134.465], ["M9", 15.513, 221.665], ["M9", 15.513, 224.865], ["M9", 15.513, 228.065], ["M9", 15.513, 231.265], ["M9", 15.513, 234.465], ["M9", 21.763, 221.665], ["M9", 21.763, 224.865], ["M9", 21.763, 228.065], ["M9", 21.763, 231.265], ["M9", 21.763, 234.465], ["M9", 15.513, 321.665], ["M9", 15.513, 324.865], ["M9", 15.513, 328.065], ["M9", 15.513, 331.265], ["M9", 15.513, 334.465], ["M9", 21.763, 321.665], ["M9", 21.763, 324.865], ["M9", 21.763, 328.065], ["M9", 21.763, 331.265], ["M9", 21.763, 334.465], ["M9", 65.513, 71.665], ["M9", 65.513, 74.865], ["M9", 65.513, 78.065], ["M9", 65.513, 81.265], ["M9", 65.513, 84.465], ["M9", 71.763, 71.665], ["M9", 71.763, 74.865], ["M9", 71.763, 78.065], ["M9", 71.763, 81.265], ["M9", 71.763, 84.465], ["M9", 65.513, 171.665], ["M9", 65.513, 174.865], ["M9", 65.513, 178.065], ["M9", 65.513, 181.265], ["M9", 65.513, 184.465], ["M9", 71.763, 171.665], ["M9", 71.763, 174.865], ["M9", 71.763, 178.065], ["M9", 71.763, 181.265], ["M9", 71.763, 184.465], ["M9", 65.513, 271.665], ["M9", 65.513, 274.865], ["M9", 65.513, 278.065], ["M9", 65.513, 281.265], ["M9", 65.513, 284.465], ["M9", 71.763, 271.665], ["M9", 71.763, 274.865], ["M9", 71.763, 278.065], ["M9", 71.763, 281.265], ["M9", 71.763, 284.465], ["M9", 115.513, 21.665], ["M9", 115.513, 24.865], ["M9", 115.513, 28.065], ["M9", 115.513, 31.265], ["M9", 115.513, 34.465], ["M9", 121.763, 21.665], ["M9", 121.763, 24.865], ["M9", 121.763, 28.065], ["M9", 121.763, 31.265], ["M9", 121.763, 34.465], ["M9", 115.513, 121.665], ["M9", 115.513, 124.865], ["M9", 115.513, 128.065], ["M9", 115.513, 131.265], ["M9", 115.513, 134.465], ["M9", 121.763, 121.665], ["M9", 121.763, 124.865], ["M9", 121.763, 128.065], ["M9", 121.763, 131.265], ["M9", 121.763, 134.465], ["M9", 115.513, 221.665], ["M9", 115.513, 224.865], ["M9", 115.513, 228.065], ["M9", 115.513, 231.265], ["M9", 115.513, 234.465], ["M9", 121.763, 221.665], ["M9", 121.763, 224.865], ["M9", 121.763, 228.065], ["M9", 121.763, 231.265], ["M9", 121.763, 234.465], ["M9", 115.513, 321.665], ["M9", 115.513, 324.865], ["M9", 115.513, 328.065], ["M9", 115.513, 331.265], ["M9", 115.513, 334.465], ["M9", 121.763, 321.665], ["M9", 121.763, 324.865], ["M9", 121.763, 328.065], ["M9", 121.763, 331.265], ["M9", 121.763, 334.465], ["M9", 165.513, 71.665], ["M9", 165.513, 74.865], ["M9", 165.513, 78.065], ["M9", 165.513, 81.265], ["M9", 165.513, 84.465], ["M9", 171.763, 71.665], ["M9", 171.763, 74.865], ["M9", 171.763, 78.065], ["M9", 171.763, 81.265], ["M9", 171.763, 84.465], ["M9", 165.513, 171.665], ["M9", 165.513, 174.865], ["M9", 165.513, 178.065], ["M9", 165.513, 181.265], ["M9", 165.513, 184.465], ["M9", 171.763, 171.665], ["M9", 171.763, 174.865], ["M9", 171.763, 178.065], ["M9", 171.763, 181.265], ["M9", 171.763, 184.465], ["M9", 165.513, 271.665], ["M9", 165.513, 274.865], ["M9", 165.513, 278.065], ["M9", 165.513, 281.265], ["M9", 165.513, 284.465], ["M9", 171.763, 271.665], ["M9", 171.763, 274.865], ["M9", 171.763, 278.065], ["M9", 171.763, 281.265], ["M9", 171.763, 284.465], ["M9", 215.513, 21.665], ["M9", 215.513, 24.865], ["M9", 215.513, 28.065], ["M9", 215.513, 31.265], ["M9", 215.513, 34.465], ["M9", 221.763, 21.665], ["M9", 221.763, 24.865], ["M9", 221.763, 28.065], ["M9", 221.763, 31.265], ["M9", 221.763, 34.465], ["M9", 215.513, 121.665], ["M9", 215.513, 124.865], ["M9", 215.513, 128.065], ["M9", 215.513, 131.265], ["M9", 215.513, 134.465], ["M9", 221.763, 121.665], ["M9", 221.763, 124.865], ["M9", 221.763, 128.065], ["M9", 221.763, 131.265], ["M9", 221.763, 134.465], ["M9", 215.513, 221.665], ["M9", 215.513, 224.865], ["M9", 215.513, 228.065], ["M9", 215.513, 231.265], ["M9", 215.513, 234.465], ["M9", 221.763, 221.665], ["M9", 221.763, 224.865], ["M9", 221.763, 228.065], ["M9", 221.763, 231.265], ["M9", 221.763, 234.465], ["M9", 215.513, 321.665], ["M9", 215.513, 324.865], ["M9", 215.513, 328.065], ["M9", 215.513, 331.265], ["M9", 215.513, 334.465], ["M9", 221.763, 321.665], ["M9", 221.763, 324.865], ["M9", 221.763, 328.065], ["M9", 221.763, 331.265], ["M9", 221.763, 334.465]]
sources.VSS = [["M9", 12.388, 71.665], ["M9", 12.388, 74.865], ["M9", 12.388, 78.065], ["M9", 12.388, 81.265], ["M9", 12.388, 84.465], ["M9", 18.638, 71.665], ["M9", 18.638, 74.865], ["M9", 18.638, 78.065], ["M9", 18.638, 81.265], ["M9", 18.638, 84.465], ["M9", 24.888, 71.665], ["M9", 24.888, 74.865], ["M9", 24.888, 78.065], ["M9", 24.888, 81.265], ["M9", 24.888, 84.465], ["M9", 12.388, 171.665], ["M9", 12.388, 174.865], ["M9", 12.388, 178.065], ["M9", 12.388, 181.265], ["M9", 12.388, 184.465], ["M9", 18.638, 171.665], ["M9", 18.638, 174.865], ["M9", 18.638, 178.065], ["M9", 18.638, 181.265], ["M9", 18.638, 184.465], ["M9", 24.888, 171.665], ["M9", 24.888, 174.865], ["M9", 24.888, 178.065], ["M9", 24.888, 181.265], ["M9", 24.888, 184.465], ["M9", 12.388, 271.665], ["M9", 12.388, 274.865], ["M9", 12.388, 278.065], ["M9", 12.388, 281.265], ["M9", 12.388, 284.465], ["M9", 18.638, 271.665], ["M9", 18.638, 274.865], ["M9", 18.638, 278.065], ["M9", 18.638, 281.265], ["M9", 18.638, 284.465], ["M9", 24.888, 271.665], ["M9", 24.888, 274.865], ["M9", 24.888, 278.065], ["M9", 24.888, 281.265], ["M9", 24.888, 284.465], ["M9", 62.388, 21.665], ["M9", 62.388, 24.865], ["M9", 62.388, 28.065], ["M9", 62.388, 31.265], ["M9", 62.388, 34.465], ["M9", 68.638, 21.665], ["M9", 68.638, 24.865], ["M9", 68.638, 28.065], ["M9", 68.638, 31.265], ["M9", 68.638, 34.465], ["M9", 74.888, 21.665], ["M9", 74.888, 24.865], ["M9", 74.888, 28.065], ["M9", 74.888, 31.265], ["M9", 74.888, 34.465], ["M9", 62.388, 121.665], ["M9", 62.388, 124.865], ["M9", 62.388, 128.065], ["M9", 62.388, 131.265], ["M9", 62.388, 134.465], ["M9", 68.638, 121.665], ["M9", 68.638, 124.865], ["M9", 68.638, 128.065], ["M9", 68.638, 131.265], ["M9", 68.638, 134.465], ["M9", 74.888, 121.665], ["M9", 74.888, 124.865], ["M9", 74.888, 128.065], ["M9", 74.888, 131.265], ["M9", 74.888, 134.465], ["M9", 62.388, 221.665], ["M9", 62.388, 224.865], ["M9", 62.388, 228.065], ["M9", 62.388, 231.265], ["M9", 62.388, 234.465], ["M9", 68.638, 221.665], ["M9", 68.638, 224.865], ["M9", 68.638, 228.065], ["M9", 68.638, 231.265], ["M9", 68.638, 234.465], ["M9", 74.888, 221.665], ["M9", 74.888, 224.865], ["M9", 74.888, 228.065], ["M9", 74.888, 231.265], ["M9", 74.888, 234.465], ["M9", 62.388, 321.665], ["M9", 62.388, 324.865], ["M9", 62.388, 328.065], ["M9", 62.388, 331.265], ["M9", 62.388, 334.465], ["M9", 68.638, 321.665], ["M9", 68.638, 324.865], ["M9", 68.638, 328.065], ["M9", 68.638, 331.265], ["M9", 68.638, 334.465], ["M9", 74.888, 321.665], ["M9", 74.888, 324.865], ["M9", 74.888, 328.065], ["M9", 74.888, 331.265], ["M9", 74.888, 334.465], ["M9", 112.388, 71.665], ["M9", 112.388, 74.865], ["M9", 112.388, 78.065], ["M9", 112.388, 81.265], ["M9", 112.388, 84.465], ["M9", 118.638, 71.665], ["M9", 118.638, 74.865], ["M9", 118.638, 78.065], ["M9", 118.638, 81.265], ["M9", 118.638, 84.465], ["M9", 124.888, 71.665], ["M9", 124.888, 74.865], ["M9", 124.888, 78.065], ["M9", 124.888, 81.265], ["M9", 124.888, 84.465], ["M9", 112.388, 171.665], ["M9", 112.388, 174.865], ["M9", 112.388, 178.065], ["M9", 112.388, 181.265], ["M9", 112.388, 184.465], ["M9", 118.638, 171.665], ["M9", 118.638, 174.865], ["M9", 118.638, 178.065], ["M9", 118.638, 181.265], ["M9", 118.638, 184.465], ["M9", 124.888, 171.665], ["M9", 124.888, 174.865], ["M9", 124.888, 178.065], ["M9", 124.888, 181.265], ["M9", 124.888, 184.465], ["M9", 112.388, 271.665], ["M9", 112.388, 274.865], ["M9", 112.388, 278.065], ["M9", 112.388, 281.265], ["M9", 112.388, 284.465], ["M9", 118.638, 271.665], ["M9", 118.638, 274.865], ["M9", 118.638, 278.065], ["M9", 118.638, 281.265], ["M9", 118.638, 284.465], ["M9", 124.888, 271.665], ["M9", 124.888, 274.865], ["M9", 124.888, 278.065], ["M9", 124.888, 281.265], ["M9", 124.888, 284.465], ["M9", 162.388, 21.665], ["M9", 162.388, 24.865], ["M9", 162.388, 28.065], ["M9", 162.388, 31.265], ["M9", 162.388, 34.465], ["M9", 168.638, 21.665], ["M9", 168.638, 24.865], ["M9", 168.638, 28.065], ["M9", 168.638, 31.265], ["M9", 168.638, 34.465], ["M9", 174.888, 21.665], ["M9", 174.888, 24.865], ["M9", 174.888, 28.065], ["M9", 174.888, 31.265], ["M9", 174.888, 34.465], ["M9", 162.388, 121.665], ["M9", 162.388, 124.865], ["M9", 162.388, 128.065], ["M9", 162.388, 131.265], ["M9", 162.388, 134.465], ["M9", 168.638, 121.665], ["M9", 168.638, 124.865], ["M9", 168.638, 128.065], ["M9", 168.638, 131.265], ["M9", 168.638, 134.465], ["M9", 174.888, 121.665], ["M9", 174.888, 124.865], ["M9", 174.888, 128.065], ["M9", 174.888, 131.265], ["M9", 174.888, 134.465], ["M9", 162.388, 221.665], ["M9", 162.388, 224.865], ["M9", 162.388, 228.065], ["M9", 162.388, 231.265], ["M9", 162.388, 234.465], ["M9", 168.638, 221.665], ["M9", 168.638, 224.865], ["M9", 168.638, 228.065], ["M9", 168.638, 231.265], ["M9", 168.638, 234.465], ["M9", 174.888, 221.665], ["M9", 174.888, 224.865], ["M9", 174.888, 228.065], ["M9", 174.888, 231.265], ["M9", 174.888, 234.465], ["M9", 162.388, 321.665], ["M9", 162.388, 324.865], ["M9", 162.388, 328.065], ["M9", 162.388, 331.265], ["M9", 162.388, 334.465], ["M9", 168.638, 321.665], ["M9", 168.638, 324.865], ["M9", 168.638, 328.065], ["M9", 168.638, 331.265], ["M9", 168.638, 334.465], ["M9", 174.888, 321.665], ["M9", 174.888, 324.865], ["M9", 174.888, 328.065], ["M9", 174.888, 331.265], ["M9", 174.888, 334.465], ["M9", 212.388, 71.665], ["M9", 212.388, 74.865], ["M9", 212.388, 78.065], ["M9", 212.388, 81.265], ["M9", 212.388, 84.465], ["M9", 218.638, 71.665], ["M9", 218.638, 74.865], ["M9", 218.638, 78.065], ["M9", 218.638, 81.265], ["M9", 218.638, 84.465], ["M9", 224.888, 71.665], ["M9", 224.888, 74.865], ["M9", 224.888, 78.065], ["M9", 224.888, 81.265], ["M9", 224.888, 84.465], ["M9", 212.388, 171.665], ["M9", 212.388, 174.865], ["M9", 212.388, 178.065], ["M9", 212.388, 181.265], ["M9", 212.388, 184.465], ["M9", 218.638, 171.665], ["M9", 218.638, 174.865], ["M9", 218.638, 178.065], ["M9", 218.638, 181.265], ["M9", 218.638, 184.465], ["M9", 224.888, 171.665], ["M9", 224.888, 174.865], ["M9", 224.888, 178.065], ["M9", 224.888, 181.265], ["M9", 224.888, 184.465], ["M9", 212.388, 271.665], ["M9", 212.388, 274.865], ["M9", 212.388, 278.065], ["M9", 212.388, 281.265], ["M9", 212.388, 284.465], ["M9", 218.638, 271.665], ["M9", 218.638, 274.865], ["M9", 218.638, 278.065], ["M9", 218.638, 281.265], ["M9", 218.638, 284.465], ["M9", 224.888, 271.665], ["M9", 224.888, 274.865], ["M9", 224.888, 278.065], ["M9", 224.888, 281.265], ["M9", 224.888, 284.465]]
