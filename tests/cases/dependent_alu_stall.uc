# Failing input for the dependent-ALU measurement: the chain of dependent_alu_chain.uc
# with a nop behind each chained word
#
# Each chained word then reads the result of the one before through the second bypass
# and takes two cycles, as it would with a one-cycle stall in the bypass loop. The
# microcode run loaded with it (+chain=tests/cases/dependent_alu_stall.hex) must fail
# with a figure of 2.
# dependent_alu_stall.hex is generated from this file:
#   python3 ucode/ucasm.py tests/cases/dependent_alu_stall.uc -o tests/cases/dependent_alu_stall.hex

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

# The same 24 words, each followed by a nop
                add s0, s0, ack
                nop
                xor s0, window, s0
                nop
                sub s0, s0, len
                nop
                add s0, seq, s0
                nop
                xor s0, s0, 0x9E37
                nop
                sub s0, id0, s0
                nop
                add s0, s0, s0
                nop
                andn s0, s0, flags
                nop
                add s0, handle, s0
                nop
                xor s0, s0, id1
                nop
                sub s0, s0, 0x79B9
                nop
                or s0, s0, len
                nop
                add s0, id2, s0
                nop
                sub s0, ack, s0
                nop
                add s0, s0, s0
                nop
                xor s0, s0, seq
                nop
                and s0, id0, s0
                nop
                add s0, s0, rcv_nxt
                nop
                sub s0, s0, window
                nop
                xor s0, handle, s0
                nop
                add s0, s0, 0x5BD1
                nop
                mov s0, s0, ack
                nop
                sub s0, len, s0
                nop
                add s0, s0, id1
                nop

# The result goes out in the descriptor's rcv_nxt
                xor rcv_nxt, s0, s3
                finish deliver

miss:           br parity, parity_error
                finish miss

parity_error:   finish parity
