# REGISTER ARRAYS
# Arrays of registers become flip-flops word by word before synthesis. Left as memories, an array whose
# words are all written at once is widened into a single word, and every flop of it is then named after
# the first word, so that the RTL comparison finds no partner for the others. Tables without a write
# port stay memories, for synthesis to map as ROMs.
yosys proc
yosys memory_collect
yosys memory_map t:\$mem_v2 r:WR_PORTS>0 %i
