# Issue-rate program with a chain of dependent ALU words, loaded by the testbench's
# microcode run
#
# Each hit runs the words of dependent_alu_plain.uc and, between them, a chain of 24
# ALU words in which every word reads the result of the one before. The pipeline
# bypasses that result into the ALU, so the chain should cost one cycle a word.
# The chain's result reaches the descriptor's rcv_nxt, where the model checks it.
# dependent_alu_chain.hex is generated from this file:
#   python3 ucode/ucasm.py tests/cases/dependent_alu_chain.uc -o tests/cases/dependent_alu_chain.hex

entry:          br !hit, miss

# Words that read slot fields and older results only
                add snd_una, ack, len
                xor snd_wnd, window, handle
                sub hold_start, seq, id0
                add seg_count, seg_count, 1
                or drop_count, id1, flags
                andn rcv_wnd, id2, len
                xor last_time, rcv_nxt, id1
                add s1, snd_una, seq
                sub s2, hold_start, window
                xor s3, drop_count, ack
                add s0, s1, s2

# 24 words, each reading the result of the word before it through the bypass,
# on port A, port B or both
                add s0, s0, ack
                xor s0, window, s0
                sub s0, s0, len
                add s0, seq, s0
                xor s0, s0, 0x9E37
                sub s0, id0, s0
                add s0, s0, s0
                andn s0, s0, flags
                add s0, handle, s0
                xor s0, s0, id1
                sub s0, s0, 0x79B9
                or s0, s0, len
                add s0, id2, s0
                sub s0, ack, s0
                add s0, s0, s0
                xor s0, s0, seq
                and s0, id0, s0
                add s0, s0, rcv_nxt
                sub s0, s0, window
                xor s0, handle, s0
                add s0, s0, 0x5BD1
                mov s0, s0, ack
                sub s0, len, s0
                add s0, s0, id1

# The result goes out in the descriptor's rcv_nxt
                xor rcv_nxt, s0, s3
                finish deliver

miss:           br parity, parity_error
                finish miss

parity_error:   finish parity
