# Router marker clean-up

# Mend the markers that detailed routing leaves, with the router's own finishing pass
set left [finish_route]
puts "route: finish_route leaves $left markers"
