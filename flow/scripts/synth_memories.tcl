# Register arrays as flip-flops

# Map every array that the reader made a memory to flip-flops at once, one
# word for each element. Left to synthesis, words that are accessed together
# are merged into wider ones and their flops are named by the merged word,
# so that u_sequencer.operand[1][0] would hold element 32 and not element 1.
memory_map
