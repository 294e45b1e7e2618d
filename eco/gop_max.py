# ============================================================================
# gop_max.py : GOP_MAX and revision 2 as a patch on spare cells
# ============================================================================
# Each new register takes a spare flop of its domain. Select and reset nets
# come from the register of the same group that the base already has, and
# every net taken from the base is checked against the function it must
# carry before it is used.

CLOCK_NETS = {"clk": "clk", "hclk": "hclk"}


def bits(value, width):
    return [(value >> index) & 1 for index in range(width)]


def forced(register_qn):
    """Source values held in blocks of patterns: an OPTIONS read, an OPTIONS
    write in its data phase, each with the fabric reset high and low."""
    blocks = []
    for reset in (1, 0):
        read = {"ahb_hsel": 1, "ahb_htrans[1]": 1, "ahb_hready": 1, "ahb_hwrite": 0, "hresetn": reset}
        for index, bit in enumerate(bits(2, 3)):
            read[f"ahb_hsize[{index}]"] = bit
        for index, bit in enumerate(bits(0x030, 12)):
            read[f"ahb_haddr[{index}]"] = bit
        blocks.append(read)
        write = {"hresetn": reset, register_qn("u_regs.write_valid"): 0}
        for index, bit in enumerate(bits(12, 5)):
            write[register_qn(f"u_regs.write_index[{index}]")] = 1 - bit
        blocks.append(write)
    return blocks


def build(p):
    mask = p.mask

    def inverse(value):
        return ~value & mask

    def decode(values, constant):
        result = mask
        for value, bit in zip(values, bits(constant, len(values))):
            result &= value if bit else inverse(value)
        return result

    # ------------------------------------------------------------------------
    # Register port: OPTIONS[2:1]
    # ------------------------------------------------------------------------
    write_valid = p.register("u_regs.write_valid")
    write_index = [p.register(f"u_regs.write_index[{index}]") for index in range(5)]
    hresetn = p.port("hresetn")
    hwdata = [p.port(f"ahb_hwdata[{index}]") for index in range(32)]
    haddr = [p.port(f"ahb_haddr[{index}]").value for index in range(12)]

    # write select: a write of OPTIONS in its data phase
    not_options = p.find(inverse(decode(write_index, 12)), "write index other than OPTIONS")
    # The write valid's own output already drives a scan hop and a buffer
    write_valid_qn = p.gate("buf", p.register_qn("u_regs.write_valid"), name="write_valid_copy", near_source=True)
    write_select = p.gate("nor2", write_valid_qn, not_options, name="options_write")
    p.check(write_select.value, write_valid & decode(write_index, 12), "OPTIONS write select")
    write_hold = p.gate("inv", write_select, name="options_hold")

    # live register, reset to 0 by the fabric reset
    live_flops = [p.flop("hclk", f"gop_live_{index}", f"u_regs.config_live[{139 + index}]") for index in range(2)]
    live = [p.gate("inv", flop.qn, name=f"gop_live_{index}_q") for index, flop in enumerate(live_flops)]
    live_next = []
    reset_net = p.find(hresetn.value, "fabric reset", near=p.locations.get("u_regs.config_live[0]$_SDFFE_PP0P_"))
    for index, flop in enumerate(live_flops):
        following = p.gate("mux2", write_select, hwdata[index + 1], write_hold, live[index], name=f"gop_next_{index}")
        p.drive(flop, p.gate("and2", reset_net, following, name=f"gop_live_{index}_d"))
        live_next.append(following)

    # shadow, loaded with the run configuration when START is taken
    shadow_d = p.net("u_regs.config_shadow[0]", "D")
    shadow_cell = p.driver(shadow_d.net)
    start_hold = p.net(shadow_cell, "A1")
    start_taken = p.net(shadow_cell, "B2")
    p.check(start_hold.value, inverse(start_taken.value), "start hold is the complement of start taken")
    p.check(shadow_d.value,
            (start_hold.value & p.register("u_regs.config_shadow[0]")) | (start_taken.value & p.register("u_regs.config_live[0]")),
            "config_shadow[0] loads config_live[0] when START is taken")
    shadow_flops = [p.flop("hclk", f"gop_shadow_{index}", f"u_regs.config_shadow[{139 + index}]") for index in range(2)]
    shadow = [p.gate("inv", flop.qn, name=f"gop_shadow_{index}_q") for index, flop in enumerate(shadow_flops)]
    for index, flop in enumerate(shadow_flops):
        p.drive(flop, p.gate("mux2", start_taken, live[index], start_hold, shadow[index], name=f"gop_shadow_{index}_d"))

    # read data: OPTIONS[2:1] from the next-state value, as bit 0 is read
    read_d = [p.net(f"u_regs.ahb_hrdata[{index}]", "D") for index in (1, 2)]
    read_cell = p.driver(read_d[0].net)
    read_select = p.net(read_cell, "B1")
    address_in_map = decode(haddr[7:12], 0)
    read_accept = (p.port("ahb_hsel").value & p.port("ahb_htrans[1]").value & p.port("ahb_hready").value
                   & inverse(p.port("ahb_hwrite").value)
                   & decode([p.port(f"ahb_hsize[{index}]").value for index in range(3)], 2))
    p.check(read_select.value, hresetn.value & address_in_map & read_accept, "read select of the data register")
    low_pair = p.gate("nor2", p.port("ahb_haddr[3]"), p.port("ahb_haddr[2]"), name="options_address_low")
    upper = p.find(p.port("ahb_haddr[5]").value & inverse(haddr[6]), "address bits 6:5 at 01")
    high_pair = p.gate("and2", upper, p.port("ahb_haddr[4]"), name="options_address_high")
    address = p.gate("and2", low_pair, high_pair, name="options_address")
    p.check(address.value, decode(haddr[2:7], 12), "OPTIONS address")
    options_read = p.gate("and2", read_select, address, name="options_read")
    for index, data in enumerate(read_d):
        bit = index + 1
        p.rewire(f"u_regs.ahb_hrdata[{bit}]", "D",
                 p.gate("ao21", options_read, live_next[index], data, name=f"options_read_{bit}"))

    # ------------------------------------------------------------------------
    # Core side: run configuration taken at START
    # ------------------------------------------------------------------------
    core_d = p.net("u_regs.core_config[0]", "D")
    core_cell = p.driver(core_d.net)
    take = p.net(core_cell, "A1")
    core_reset = p.net(core_cell, "A2")
    keep = p.net(core_cell, "B2")
    p.check(keep.value, inverse(take.value), "core keep is the complement of core take")
    p.check(core_d.value,
            (take.value & core_reset.value & p.register("u_regs.config_shadow[0]")) | (keep.value & p.register("u_regs.core_config[0]")),
            "core_config[0] loads config_shadow[0], cleared by the core reset")
    core_flops = [p.flop("clk", f"gop_core_{index}", f"u_regs.core_config[{139 + index}]") for index in range(2)]
    core = [p.gate("inv", flop.qn, name=f"gop_core_{index}_q") for index, flop in enumerate(core_flops)]
    for index, flop in enumerate(core_flops):
        loaded = p.gate("and2", core_reset, shadow[index], name=f"gop_core_{index}_load")
        p.drive(flop, p.gate("mux2", take, loaded, keep, core[index], name=f"gop_core_{index}_d"))

    # ------------------------------------------------------------------------
    # Sequencer: anchor at a distance of nmax
    # ------------------------------------------------------------------------
    score = [p.register(f"u_sequencer.score_frame[{index}]") for index in range(3)]
    anchor = [p.register(f"u_sequencer.anchor_frame[{index}]") for index in range(3)]
    borrow = 0
    distance = []
    for index in range(3):
        distance.append(score[index] ^ anchor[index] ^ borrow)
        borrow = (inverse(score[index]) & anchor[index]) | (inverse(score[index] ^ anchor[index]) & borrow)
    at_four = inverse(distance[0]) & inverse(distance[1]) & distance[2]

    # The base compares the distance with 4 in an AND pair of one gate. The
    # pair now takes the registered compare with nmax instead.
    pair = p.find_and_pair(at_four & mask, "distance of 4")
    pair_first = p.net(pair[0], pair[1])
    pair_second = p.net(pair[0], pair[2])

    gop = [flop.value for flop in core_flops]
    gop_qn = [flop.qn for flop in core_flops]
    zero = p.gate("and2", gop_qn[0], gop_qn[1], name="gop_zero")
    p.check(zero.value, inverse(gop[0]) & inverse(gop[1]), "GOP_MAX of 0")

    # The subtractor's bits come from full adders, whose weak outputs take a
    # buffer beside them before the long wires to the spares
    top = p.gate("buf", p.find(distance[2], "distance bit 2"), name="distance_2_copy", near_source=True)
    p.check(top.value, pair_second.value, "distance bit 2 is the pair's second pin")
    at_four_net = p.gate("and2", pair_first, top, name="distance_four", near_source=True)
    low_distance = p.gate("xor2", p.register_qn("u_sequencer.score_frame[0]"),
                          p.register_qn("u_sequencer.anchor_frame[0]"), name="distance_0")
    low_equal = p.gate("xor2", low_distance, gop_qn[0], name="equal_0")
    p.check(low_equal.value, inverse(distance[0] ^ gop[0]), "distance bit 0 equals GOP_MAX bit 0")
    middle = p.gate("buf", p.find(inverse(distance[1]), "distance bit 1, inverted"), name="distance_1_copy",
                    near_source=True)
    middle_equal = p.gate("xor2", middle, core[1], name="equal_1")
    p.check(middle_equal.value, inverse(distance[1] ^ gop[1]), "distance bit 1 equals GOP_MAX bit 1")
    short = p.gate("nor2", top, zero, name="distance_short")
    low_pair = p.gate("and2", low_equal, middle_equal, name="equal_low")
    at_length = p.gate("and2", low_pair, short, name="equal_length")
    reached_next = p.gate("ao21", zero, at_four_net, at_length, name="gop_reached_d")
    length = [gop[0], gop[1], zero.value]
    p.check(reached_next.value,
            inverse((distance[0] ^ length[0]) | (distance[1] ^ length[1]) | (distance[2] ^ length[2])),
            "distance equals nmax")

    reached_flop = p.flop("clk", "gop_reached", "u_sequencer.gop_reached")
    p.drive(reached_flop, reached_next)
    reached = p.gate("inv", reached_flop.qn, name="gop_reached_q")
    p.replace_and_pair(pair, reached)

    # ------------------------------------------------------------------------
    # Revision 2 in ID[15:0]
    # ------------------------------------------------------------------------
    p.move_loads("u_regs.revision_ties[0].u_bit.tie_high", "H", "u_regs.revision_ties[0].u_bit.tie_low", "L")
    p.move_loads("u_regs.revision_ties[1].u_bit.tie_low", "L", "u_regs.revision_ties[1].u_bit.tie_high", "H")
