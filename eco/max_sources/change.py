# ANCHORS
# Each anchor is a function of named registers and ports; the mapping finds the net of the routed
# netlist that computes it, or its complement.
def index_equal(variables, bits, value):
    result = -1
    for bit, name in enumerate(bits):
        result &= variables[name] if (value >> bit) & 1 else ~variables[name]
    return result



READ_ADDRESS = {f"a{bit}": f"port:s_axi_araddr[{bit}]" for bit in range(2, 12)}
WRITE_INDEX = {f"w{bit}": f"reg:u_regs.write_index[{bit}]" for bit in range(10)}
ANCHORS = {
    "take": ({"valid": "port:s_axi_arvalid", "ready": "reg:u_regs.s_axi_arready"},
             lambda v, ones: v["valid"] & v["ready"]),
    "read_id": (READ_ADDRESS, lambda v, ones: index_equal(v, [f"a{b}" for b in range(2, 12)], 0)),
    "read_98": ({k: READ_ADDRESS[k] for k in ("a10", "a11")}, lambda v, ones: ~(v["a10"] | v["a11"])),
    "read_74": ({k: READ_ADDRESS[k] for k in ("a6", "a7", "a8", "a9")},
                lambda v, ones: ~(v["a6"] | v["a7"] | v["a8"] | v["a9"])),
    "read_3": ({"a5": READ_ADDRESS["a5"]}, lambda v, ones: v["a5"]),
    "read_210": ({k: READ_ADDRESS[k] for k in ("a2", "a3", "a4")}, lambda v, ones: v["a2"] & ~v["a3"] & ~v["a4"]),
    "write_98": ({k: WRITE_INDEX[k] for k in ("w8", "w9")}, lambda v, ones: ~(v["w8"] | v["w9"])),
    "write_74": ({k: WRITE_INDEX[k] for k in ("w4", "w5", "w6", "w7")},
                 lambda v, ones: ~(v["w4"] | v["w5"] | v["w6"] | v["w7"])),
    "write_fire": ({"address": "reg:u_regs.address_full", "data": "reg:u_regs.data_full"},
                   lambda v, ones: v["address"] & v["data"]),
    "phase": ({"phase": "port:axi_clk_en"}, lambda v, ones: v["phase"]),
    "strobe0": ({"strobe": "reg:u_regs.write_strobe[0]"}, lambda v, ones: v["strobe"]),
    "rresp_old": ({"d": "dpin:u_regs.s_axi_rresp[1]"}, None),
    "write_low_mapped": ({k: WRITE_INDEX[k] for k in ("w0", "w1", "w2", "w3", "w4")},
                         lambda v, ones: v["w4"] | ~(v["w3"] & (v["w2"] | v["w1"] | v["w0"]))),
}
for bit in range(4):
    ANCHORS[f"write_{bit}"] = ({"w": WRITE_INDEX[f"w{bit}"]}, lambda v, ones: v["w"])
for bit in range(3):
    ANCHORS[f"count{bit}"] = ({"c": f"reg:u_score.count[{bit}]"}, lambda v, ones: v["c"])
    ANCHORS[f"data{bit}"] = ({"d": f"reg:u_regs.write_data[{bit}]"}, lambda v, ones: v["d"])
    ANCHORS[f"rdata{bit}_old"] = ({"d": f"dpin:u_regs.s_axi_rdata[{bit}]"}, None)

# GATES
# (name, kind, inputs, island). An input names an anchor, another gate or a reset leaf; a leading !
# takes the complement, from a net that has it or from a spare inverter. A mux2 with its select on one
# of its data inputs serves as an AND or an OR gate, since the islands hold few of those. The field is held inverted
# (limit_n) in reset flops, and limit drives it to the slots. The island holds two a22oi, so the third
# bit's next state takes the product-of-sums form on an o22ai.
RESET_LEAF = r"leaf:reset_tree_axi_level1_net\d+"
LEAF_MAX_PINS = 16                     # the reset tree's own limit for a leaf
GATES = [
    # read decode of 0x024 and of the identity
    ("read_high_n", "nand2", {"A": "read_98", "B": "read_74"}, "regs"),
    ("read_low_n", "nand2", {"A": "read_3", "B": "read_210"}, "regs"),
    ("read_limit", "nor2", {"A": "read_high_n", "B": "read_low_n"}, "regs"),
    ("select_limit_n", "nand2", {"A": "read_limit", "B": "take"}, "regs"),
    ("select_id_n", "nand2", {"A": "read_id", "B": "take"}, "regs"),

    # read data: limit in [2:0] at 0x024, revision 0x02 in [7:0] of the identity
    ("rdata0_keep", "nand2", {"A": "rdata0_old", "B": "select_id_n"}, "regs"),
    ("rdata0", "o21ai", {"A1": "select_limit_n", "A2": "limit_n0", "B1": "rdata0_keep"}, "regs"),
    ("rdata1_set", "o21ai", {"A1": "select_limit_n", "A2": "limit_n1", "B1": "select_id_n"}, "regs"),
    ("rdata1", "mux2", {"A0": "rdata1_old", "A1": "rdata1_set", "S": "rdata1_set"}, "regs"),
    ("rdata2", "o21ai", {"A1": "select_limit_n", "A2": "limit_n2", "B1": "!rdata2_old"}, "regs"),
    ("rresp", "mux2", {"A0": "select_limit_n", "A1": "rresp_old", "S": "select_limit_n"}, "regs"),

    # write decode of 0x024
    ("write_high", "nor2", {"A": "!write_98", "B": "!write_74"}, "regs"),
    ("write_upper_n", "nand2", {"A": "write_3", "B": "!write_2"}, "regs"),
    ("write_lower_n", "nand2", {"A": "!write_1", "B": "write_0"}, "regs"),
    ("write_low", "nor2", {"A": "write_upper_n", "B": "write_lower_n"}, "regs"),
    ("write_limit_n", "nand2", {"A": "write_high", "B": "write_low"}, "regs"),
    ("write_limit", "inv", {"A": "write_limit_n"}, "regs"),
    ("fire_limit_n", "nand2", {"A": "write_fire", "B": "write_limit"}, "regs"),
    ("strobe_phase_n", "nand2", {"A": "phase", "B": "strobe0"}, "regs"),
    ("load", "nor2", {"A": "fire_limit_n", "B": "strobe_phase_n"}, "regs"),
    ("load_n", "inv", {"A": "load"}, "regs"),
    ("write_low_mapped_new", "mux2", {"A0": "write_low_mapped", "A1": "write_low", "S": "write_low"}, "regs"),
]
for bit in range(3):
    GATES += [
        (f"limit_next{bit}", "a22oi", {"A1": "load", "A2": f"data{bit}", "B1": "load_n", "B2": f"limit{bit}"}, "regs")
        if bit < 2 else
        (f"limit_next{bit}", "o22ai", {"A1": "load_n", "A2": f"data{bit}", "B1": "load", "B2": f"limit{bit}"}, "regs"),
        (f"limit_n{bit}", "sdfrtp", {"D": f"limit_next{bit}", "RESET_B": RESET_LEAF}, "regs"),
        (f"limit{bit}", "inv", {"A": f"limit_n{bit}"}, "regs"),
    ]

# SLOTS
# The count is limited where it is recorded: the lesser of the limit and the scored count goes to the
# data pins of every slot's count record.
COMPARE_ISLAND = "score"
GATES += [
    ("greater0", "nor2", {"A": "!count0", "B": "limit0"}, COMPARE_ISLAND),
    ("greater1", "nor2", {"A": "!count1", "B": "limit1"}, COMPARE_ISLAND),
    ("equal1", "xor2", {"A": "!count1", "B": "limit1"}, COMPARE_ISLAND),
    ("greater_low_n", "a21oi", {"A1": "equal1", "A2": "greater0", "B1": "greater1"}, COMPARE_ISLAND),
    ("differ2", "xor2", {"A": "count2", "B": "limit2"}, COMPARE_ISLAND),
    ("greater2_n", "nand2", {"A": "count2", "B": "!limit2"}, COMPARE_ISLAND),
    ("over", "o21ai", {"A1": "differ2", "A2": "greater_low_n", "B1": "greater2_n"}, COMPARE_ISLAND),
    ("count_new0", "mux2", {"A0": "count0", "A1": "limit0", "S": "over"}, COMPARE_ISLAND),
    ("count_new1", "mux2", {"A0": "count1", "A1": "limit1", "S": "over"}, COMPARE_ISLAND),
    ("count_new2", "mux2", {"A0": "count2", "A1": "limit2", "S": "over"}, COMPARE_ISLAND),
]

# REWIRES
# Response and read data registers take the new cones on their D pins.
REWIRE_ISLAND = "regs"
REWIRES = [
    ("u_regs.s_axi_rdata[0]", "D", "rdata0"),
    ("u_regs.s_axi_rdata[1]", "D", "rdata1"),
    ("u_regs.s_axi_rdata[2]", "D", "rdata2"),
    ("u_regs.s_axi_rresp[1]", "D", "rresp"),
]

# The slots' count records take the limited count.
for slot in range(12):
    for bit in range(3):
        REWIRES.append((f"u_slots.record_count[{slot}][{bit}]", "D", f"count_new{bit}"))

# The write response takes the new register map where the old map decodes the low index bits
# (index[4] or index[3:0] at most 8). That net feeds only the response, so its loads move without a
# check that it separates anything.
CUTS = [
    {"sources": "u_regs.write_index", "anchors": ["write_low_mapped"], "replacements": ["write_low_mapped_new"],
     "island": "regs", "separate": False},
]

# NOISE
# Bank 0's SRAM clock runs 600 um on met3 beside the bank's address and data wires; the noise bound put
# it over the SRAM clock input's margin in the base (0.343 of the supply against 0.306) and just under in
# the reduced revision. It is routed again with twice the spacing, which keeps the next tracks free.
SPACED = [("g_bank[0].u_bank.u_sram.u_macro", "clk0")]
