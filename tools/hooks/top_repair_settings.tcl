# Repair settings of the top

# Switch off the router's repair against crosstalk. It sharpened the edges of nearly every net into or over the
# slices with about 5,000 buffers, and no limit of the specification or sign-off asks for it. The setting is kept
# in the database, so the clock tree and route stages follow it.
set_signoff_parts -noise_cures 0
puts "floorplan: repair against crosstalk off"
