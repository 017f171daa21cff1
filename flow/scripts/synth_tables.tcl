# A case table that read_slang turns into a ROM loses the register ahead of it, because memory_dff
# merges that register into the read port and memory_map rebuilds it behind the table. The tables
# are mapped to logic here, before synthesis, so that every register stays where the RTL has it
# and the RTL proof can pair it. Memories that are written keep their normal mapping.
memory_collect
memory_map {t:$mem_v2} r:WR_PORTS=0 %i
