# DEF without its UNITS and DIEAREA lines, never reached by the chain failure
VERSION 5.8 ;
DESIGN hge_top ;
END DESIGN
