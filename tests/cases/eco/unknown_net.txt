# A gate change that names a net the 1.1 layout does not have
gate narrow_size NOR2x1 A=net607 B=no_such_net Y=eco_narrow_size
