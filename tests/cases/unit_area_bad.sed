# Spoils a synthesized netlist for the unit table: the first blend instance is renamed into a
# unit that the design does not have
0,/^\(  sg13g2_[a-z0-9_]* \\\)u_blend\./s//\1u_spare./
