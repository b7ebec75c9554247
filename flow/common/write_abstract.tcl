# abstract of a hardened level
# Every layer in use is blocked over the whole block, so the level above
# routes over it only on layers that the block leaves free.
read_db $::env(DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
