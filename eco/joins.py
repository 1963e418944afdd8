"""Joins of the change order's two units to the routed base netlist, read by scripts/eco_patch.py."""

CHECKER = "u_intake.u_checker"
QUEUE_DEPTH = 4
QUEUE_ENTRY = 35


def found_or_built(eco, signature, label, build):
    """The base net that carries a function, or, where the base's synthesis kept no such net, the output of
    the join gates that build() adds for it."""
    try:
        return eco.find(signature, label)
    except ValueError:
        net = build()
        print(f"eco joins: no base net carries {label}, so join gates form it ({net})")
        return net


def join(eco):
    q = eco.q
    value = eco.value
    mask = eco.mask
    address = [value(q(f"u_reg_bridge.hold_addr[{bit}]")) for bit in range(12)]
    register_space = (mask ^ address[11]) & (mask ^ address[10])

    # fields in the register file
    # The write strobe of AMP already drives the next state of AMP.ratio.
    request = value(q("u_reg_bridge.u_request_sync.sync_stage2")) & (mask ^ value(q("u_reg_bridge.busy"))) \
        & (mask ^ value(q("u_reg_bridge.answered")))
    hold_addr = [q(f"u_reg_bridge.hold_addr[{bit}]") for bit in range(12)]
    amp_low_signature = register_space & (mask ^ address[5]) & (mask ^ address[4])
    rows = {}

    def amp_low():
        if "low" not in rows:
            rows["low"] = found_or_built(eco, amp_low_signature, "the AMP and STATUS rows", lambda: eco.gate(
                "amp_low", "sky130_fd_sc_hd__nor4_1", A=hold_addr[11], B=hold_addr[10], C=hold_addr[5],
                D=hold_addr[4]))
        return rows["low"]

    amp_select = found_or_built(eco, amp_low_signature & address[3] & address[2], "the AMP read select",
                                lambda: eco.gate("amp_select", "sky130_fd_sc_hd__and3_1", A=amp_low(),
                                                 B=hold_addr[3], C=hold_addr[2]))
    amp_write = found_or_built(
        eco, request & value(q("u_reg_bridge.hold_write")) & amp_low_signature & address[3] & address[2],
        "the AMP write", lambda: eco.gate(
            "amp_write", "sky130_fd_sc_hd__and3_1", A=amp_select, B=q("u_reg_bridge.hold_write"),
            C=eco.gate("request", "sky130_fd_sc_hd__nor3b_1", A=q("u_reg_bridge.busy"), B=q("u_reg_bridge.answered"),
                       C_N=q("u_reg_bridge.u_request_sync.sync_stage2"))))
    fields = eco.unit(
        "pbr_history_fields", "u_regs.u_history_fields",
        clk=eco.port("eng_clk"),
        rst_n=eco.pin("u_regs.amp_ratio[0]", "RESET_B"),
        amp_write=amp_write,
        amp_wdata=[q(f"u_reg_bridge.hold_wdata[{bit}]") for bit in (7, 6, 5, 4)],
        history_reject="join_history_reject",
    )

    # rule in the checker
    rule = eco.unit(
        "pbr_history_rule", f"{CHECKER}.u_history_rule",
        clk=eco.port("eng_clk"),
        tone_loaded=q(f"{CHECKER}.stage[1]"),
        result_taken=q(f"{CHECKER}.stage[9]"),
        y_magnitude=[q(f"{CHECKER}.y_magnitude[{bit}]") for bit in range(15, -1, -1)],
        history_magnitude=[q(f"{CHECKER}.history_magnitude[{bit}]") for bit in range(15, -1, -1)],
        history_ratio=fields["history_ratio"],
    )
    eco.beside(f"{CHECKER}.u_history_rule.history_ratio_fail", f"{CHECKER}.history_amplitude_fail")
    for bit in range(3):
        eco.near(f"{CHECKER}.u_history_rule.ratio[{bit}]", f"{CHECKER}.y_magnitude[10]")

    # history reason, low when the rule rejects the tone
    channel_ok = q(f"{CHECKER}.channel_ok")
    history_present = q(f"{CHECKER}.history_present")
    received_history = q("u_intake.received_history")
    takes_part = found_or_built(eco, value(history_present) & value(received_history), "history_takes_part",
                                lambda: eco.gate("history_takes_part", "sky130_fd_sc_hd__and2_1", A=history_present,
                                                 B=received_history))
    history_low = eco.gate("history_low", "sky130_fd_sc_hd__nand4_4", A=channel_ok, B=q("u_regs.ctrl[3]"),
                           C=takes_part, D=rule["history_ratio_fail"][0])

    # The reason joins the OR of the other reasons where the accept, the reject and the reject event all
    # read it, and it shares the register of the channel reason.
    stage = q(f"{CHECKER}.stage[10]")
    reasons = eco.shared_inputs(["u_intake.write_accept", "u_intake.write_reject"], leave_out=[stage])
    if not reasons:
        raise ValueError("join: the accept and the reject share no reason net")
    any_reason = eco.gate("any_reason", "sky130_fd_sc_hd__or2b_1", A=reasons[0], B_N=history_low)
    eco.move_loads(reasons[0], any_reason)
    eco.drive("u_intake.reject_reasons[0]", "D",
              eco.gate("channel_reason", "sky130_fd_sc_hd__nand2_2", A=channel_ok, B=history_low))

    # REJECT word bits 29 and 30 in the reject queue
    word_bit_30 = {eco.pin(f"u_result.queue_words[{entry * QUEUE_ENTRY + 1}]", "D") for entry in range(QUEUE_DEPTH)}
    if len(word_bit_30) != 1:
        raise ValueError("join: the queue entries take bit 30 from more than one net")
    word_bit_30 = word_bit_30.pop()
    channel_bit = eco.gate("queue_channel", "sky130_fd_sc_hd__and2b_1", A_N=channel_ok, B=word_bit_30)
    history_bit = eco.gate("queue_history", "sky130_fd_sc_hd__and2_1", A=channel_ok, B=word_bit_30)
    for entry in range(QUEUE_DEPTH):
        eco.drive(f"u_result.queue_words[{entry * QUEUE_ENTRY}]", "D", history_bit)
        eco.drive(f"u_result.queue_words[{entry * QUEUE_ENTRY + 1}]", "D", channel_bit)

    # count of history rejects, from the intake's registers in the write cycle
    eco.gate("history_reject", "sky130_fd_sc_hd__and3_1", A=q("u_intake.write_reject"),
             B=q("u_intake.reject_reasons[0]"), C=channel_ok)

    # read data of STATUS and AMP
    status_select = found_or_built(
        eco, amp_low_signature & (mask ^ address[3]) & address[2], "the STATUS read select", lambda: eco.gate(
            "status_select", "sky130_fd_sc_hd__and3b_1", A_N=hold_addr[3], B=amp_low(), C=hold_addr[2]))
    for bit in range(8):
        register = f"u_reg_bridge.hold_rdata[{16 + bit}]"
        eco.drive(register, "D", eco.gate(f"status_{16 + bit}", "sky130_fd_sc_hd__a21o_2", A1=status_select,
                                          A2=fields["history_rejects"][7 - bit], B1=eco.pin(register, "D")))
    for bit in range(3):
        register = f"u_reg_bridge.hold_rdata[{4 + bit}]"
        eco.drive(register, "D", eco.gate(f"amp_{4 + bit}", "sky130_fd_sc_hd__a21o_1", A1=amp_select,
                                          A2=fields["history_ratio"][2 - bit], B1=eco.pin(register, "D")))
