# DEF of a database, for a stream of its power grid: FLOORPLAN_ODB in, FLOORPLAN_DEF out
read_db $::env(FLOORPLAN_ODB)
write_def $::env(FLOORPLAN_DEF)
