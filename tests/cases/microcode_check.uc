# Control-store check program, loaded by the testbench's microcode run
#
# Every hit reads all its header and context fields through both operand ports,
# mixes them with each ALU operation and writes every destination, so that the
# descriptor and the EVICT message show any field that went astray. Scratch values
# are read back at least three words after their write, from the slot's registers.
# The assembler has no mnemonic for ALU code 7, so each "mov d, zero, b" is turned
# into pass b by the testbench before the load.

entry:          br !hit, miss

# Header fields
                mov s0, id0
                and s1, id1, handle
                or s2, id2, flags
                xor s3, seq, ack
                andn s4, ack, window
                sub s5, len, seq
                mov s6, zero, id0
                add s7, window, id1

# Scratch through port A, context through port B
                xor s0, s0, id2
                add s1, s1, len
                xor s2, s2, rcv_nxt
                add s3, s3, snd_una
                xor s4, s4, ctx2
                add s5, s5, ctx3
                xor s6, s6, hold_start
                add s7, s7, ctx5

# Context through port A, scratch through port B
                xor s0, flags, s0
                add s1, handle, s1
                xor s2, seg_count, s2
                add s3, last_time, s3
                xor s4, snd_wnd, s4
                add s5, drop_count, s5
                xor s6, rcv_wnd, s6
                add s7, state, s7

# The rest of the context, both ways round
                add s0, s0, seg_count
                xor s1, s1, last_time
                add s2, s2, snd_wnd
                xor s3, s3, drop_count
                add s4, s4, rcv_wnd
                xor s5, s5, state
                add s6, s6, hold_valid
                xor s7, s7, hold_len
                add s0, hold_valid, s0
                xor s1, hold_len, s1
                add s2, hold_link, s2
                xor s3, hold_link_valid, s3
                add s4, ctx_spare, s4
                xor s5, rcv_nxt, s5
                add s6, snd_una, s6
                xor s7, ctx2, s7
                add s0, s0, hold_link
                xor s1, s1, hold_link_valid
                add s2, s2, ctx_spare
                xor s3, ctx3, s3
                add s4, hold_start, s4
                xor s5, ctx5, s5
                sub s6, 0x5A3C, s6
                and s7, s7, 0xF0F0

# Bypass distances: one word through each port, then two words
                add s0, s0, s7
                xor s1, s1, s0
                sub s2, s0, s1
                or s3, s1, s2
                andn s4, s3, s2
                mov s5, zero, s3
                add s6, s6, s5
                xor s7, s4, s6

# Whole-word writes, then every sub-field merged into them
                xor ctx2, s0, s1
                add ctx3, s2, s3
                xor ctx5, s4, s5
                mov hold_start, s6
                mov snd_wnd, s7
                mov drop_count, s0
                mov rcv_wnd, s1
                and state, s2, 3
                and hold_valid, s3, s4
                mov ctx_spare, s4
                mov hold_len, s5
                mov hold_link, s6
                mov hold_link_valid, s7

# Merged words read back whole
                xor s0, ctx2, s0
                add s1, s1, ctx3
                xor s2, ctx5, s2
                add s3, s3, hold_start

# A link left valid would send the walker down a list that does not exist
                mov hold_link_valid, zero

# Conditions on the header flags, gated writes and both branch outcomes
                add s4, s4, 1 ; if fin
                add s5, s5, 3 ; if !syn
                xor s6, s6, s0 ; if rst
                sub s7, s7, s1 ; if !ack
                cmp s0, s1 ; br below, low
                add s0, s0, s2
                xor s1, s1, s3 ; br hit, compared
low:            sub s0, s0, s2
                xor s1, s3, s1
compared:       cmp seq, rcv_nxt ; br !positive, behind
                add s2, s2, 0x100
behind:         cmp s3, s3 ; br syn & zero, synchronize
                add s3, s3, s4 ; br ack & positive, pool_drop
                xor s3, s3, s5
synchronize:    mov snd_una, s0, s1 ; if !positive
                mov seg_count, s1, s0 ; if positive
                xor rcv_nxt, s2, s3
                mov last_time, s3, s2 ; if below

# State tests, then the action
                br len_zero, no_data
                br hold, held
                br !open, closed
                br established, established
                finish drop_state

no_data:        br !fin, bare
                finish fin

bare:           finish ack_only

held:           br rst, reset
                br close_wait, held_closing
                finish stored

held_closing:   finish duplicate

reset:          finish reset

established:    finish deliver

closed:         finish drop_window

pool_drop:      finish drop_pool

miss:           br parity, parity_error
                finish miss

parity_error:   finish parity
