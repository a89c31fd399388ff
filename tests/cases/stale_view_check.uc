# Reads across context writes, loaded by the testbench's microcode run
#
# A write lands in the slot at the end of its write stage, and only the exact field
# that was written is bypassed. A read of another view of the same word, one or two
# words after the write, therefore sees the word as it was before that write. The
# assembler refuses such reads, so this program is assembled with its hazard check
# off. stale_view_check.hex is generated from this file:
#   python3 -c "import sys; sys.path.insert(0, 'ucode'); import ucasm; ucasm.check_hazards = lambda words: None; sys.argv[1:] = ['tests/cases/stale_view_check.uc', '-o', 'tests/cases/stale_view_check.hex']; sys.exit(ucasm.main())"

entry:          br !hit, miss

# Word 2: halves after the whole word, the whole word after each half
                mov ctx2, seq
                xor s1, snd_wnd, ack
                add s2, drop_count, len
                mov snd_wnd, window
                xor s3, ctx2, id0
                mov drop_count, handle
                add s4, ctx2, id1
                xor s5, ctx2, id2
                mov s6, ctx2

# Word 3
                mov ctx3, ack
                add s7, rcv_wnd, state
                xor s1, s1, ctx_spare
                mov rcv_wnd, seq
                mov state, window
                add s2, s2, ctx3
                xor s3, s3, ctx3

# Word 5
                mov ctx5, id0
                sub s4, s4, hold_len
                add s5, s5, hold_link
                mov hold_len, len
                xor s6, s6, ctx5
                mov hold_link, handle
                add s7, s7, ctx5

# A link left valid would send the walker down a list that does not exist
                mov hold_link_valid, zero

# Everything read goes out in the descriptor's rcv_nxt
                add s1, s1, s2
                xor s3, s3, s4
                add s5, s5, s6
                xor s1, s1, s3
                add s5, s5, s7
                xor rcv_nxt, s1, s5
                finish deliver

miss:           br parity, parity_error
                finish miss

parity_error:   finish parity
