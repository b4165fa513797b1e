// ===========================================================================
// seg_tb_port.sv : controller receive side and tag-context writer
// ===========================================================================
`timescale 1ns / 1ps

module seg_tb_port #(
    parameter int PORT = 0
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  int           cycle,
    input  int           released_phase,
    input  logic [31:0]  seed,
    input  int           credit_delay,
    input  int           descriptor_depth,
    input  logic         stalled,
    output logic [255:0] rx_data,
    output logic [127:0] rx_hdr,
    output logic         rx_valid,
    output logic         rx_sop,
    output logic         rx_eop,
    input  logic         rx_cr_ph,
    input  logic         rx_cr_pd,
    input  logic         rx_cr_nph,
    input  logic         rx_cr_npd,
    input  logic         rx_cr_cplh,
    input  logic         rx_cr_cpld,
    output logic         rx_tag_valid,
    output logic [7:0]   rx_tag_id,
    output logic [63:0]  rx_tag_context,
    input  logic         rx_tag_ready,
    output logic         sop_valid,
    output int           sop_tlp,
    output int           sop_cycle,
    output logic         quiet,
    output int           beat_credits_held,
    output int           header_credits_held,
    output int           tag_stalls,
    output int           beats_sent,
    output int           credit_loop,
    output int           strict_loop,
    output int           late_beats,
    output int           ready_wait,
    output int           follow_gap,
    output logic         report_valid,
    output int           report_tlp,
    output int           report_gap,
    output int           report_wait,
    output int           report_credit
);

    import seg_tb_pkg::*;

    logic [255:0] records [MAX_RECORDS];
    int           tlp_list [$];
    int           tag_list [$];
    int           tlp_next;
    int           tag_next;
    bit           tag_accepted [MAX_RECORDS];
    bit           sop_seen [MAX_TLPS];
    int           tlp_depth [MAX_TLPS];

    // credits held by the controller
    int           header_credits [3];
    int           beat_credits;
    int           pending_due [$];
    int           pending_class [$];

    // beats whose credit is outstanding
    int           beat_class [$];
    bit           beat_last [$];
    bit           beat_first [$];
    int           beat_cycle [$];
    bit           beat_strict [$];
    bit           beat_follow [$];
    int           beat_tlp [$];
    int           last_return;
    int           return_gap;
    int           tlp_wait [MAX_TLPS];

    // transmit state
    bit           idle_bus_held;
    int           since;
    int           low_edges;
    bit           busy;
    int           beat;
    int           current;
    int           driven_tlp;
    int           gap_count;
    int           beat_gap_count;
    int           tag_gap_count;
    int           wait_run;
    int           wait_longest;

    // context writes against the TLPs ahead of them
    int           tlps_started;
    int           tlps_done;
    int           done_cycle [$];
    int           write_fence [$];
    int           write_cycle [$];
    int           ready_low_from;

    // record fields
    function automatic int phase_of(int index);
        return int'(records[index][239:224]);
    endfunction

    function automatic int tlp_of(int index);
        return int'(records[index][223:208]);
    endfunction

    function automatic int dep_of(int index);
        return int'(records[index][207:192]);
    endfunction

    function automatic int gap_of(int index);
        return int'(records[index][191:180]);
    endfunction

    function automatic int class_of(int index);
        return int'(records[index][179:176]);
    endfunction

    function automatic int beats_of(int index);
        return int'(records[index][175:168]);
    endfunction

    function automatic int dws_of(int index);
        return int'(records[index][159:144]);
    endfunction

    function automatic int beat_gap_of(int index);
        return int'(records[index][143:128]);
    endfunction

    function automatic bit strict_of(int index);
        return records[index][FLAG_STRICT];
    endfunction

    function automatic logic [255:0] beat_data(int index, int number);
        logic [255:0] data;
        int           position;
        for (int slot = 0; slot < 8; slot++) begin
            position = 8 * number + slot;
            if (position < dws_of(index)) begin
                data[32*slot +: 32] = dword(seed, tlp_of(index), position);
            end else begin
                data[32*slot +: 32] = dword(~seed, tlp_of(index), position);
            end
        end
        return data;
    endfunction

    function automatic logic [255:0] junk(int salt);
        logic [255:0] data;
        for (int slot = 0; slot < 8; slot++) begin
            data[32*slot +: 32] = dword(seed ^ 32'h0BAD_F00D, salt, slot);
        end
        return data;
    endfunction

    function automatic bit released(int index);
        return phase_of(index) <= released_phase;
    endfunction

    // A write that must race completions still in the receive FIFO checks
    // that its TLP's beats have not all returned their credits.
    function automatic void check_held(int index);
        int waiting;
        waiting = 0;
        foreach (beat_tlp[k]) begin
            if (beat_tlp[k] == dep_of(index)) begin
                waiting++;
            end
        end
        $display("INFO port %0d cycle %0d: context write %0d taken with %0d beats in the receive FIFO, %0d of TLP %0d",
                 PORT, cycle, int'(records[index][223:208]), beat_tlp.size(), waiting, dep_of(index));
        if (waiting == 0) begin
            fail($sformatf("port %0d: context write %0d taken after TLP %0d left the receive FIFO, so it races nothing",
                           PORT, int'(records[index][223:208]), dep_of(index)));
        end
    endfunction

    // stimulus
    initial begin
        int count;
        $readmemh(stim_file(), records);
        count = int'(records[0]);
        for (int tlp = 0; tlp < MAX_TLPS; tlp++) begin
            tlp_depth[tlp] = 0;
        end
        for (int index = 1; index <= count; index++) begin
            if (records[index][247:240] == 8'(PORT)) begin
                if (records[index][255:248] == 8'(REC_TLP)) begin
                    tlp_list.push_back(index);
                end else if (records[index][255:248] == 8'(REC_TAG)) begin
                    tag_list.push_back(index);
                end else if (records[index][255:248] == 8'(REC_DEPTH)) begin
                    tlp_depth[int'(records[index][223:208])] = int'(records[index][207:192]);
                end
            end
        end
        for (int index = 0; index < MAX_RECORDS; index++) begin
            tag_accepted[index] = 0;
        end
        for (int tlp = 0; tlp < MAX_TLPS; tlp++) begin
            sop_seen[tlp] = 0;
        end
        tlp_next = 0;
        tag_next = 0;
        tag_stalls = 0;
        beats_sent = 0;
        credit_loop = 0;
        strict_loop = 0;
        late_beats = 0;
        ready_wait = 0;
        follow_gap = 0;
        report_valid = 1'b0;
        report_tlp = 0;
        report_gap = 0;
        report_wait = 0;
        report_credit = 0;
        for (int tlp = 0; tlp < MAX_TLPS; tlp++) begin
            tlp_wait[tlp] = 0;
        end
        since = 0;
        low_edges = 0;
        rx_valid = 1'b0;
        rx_sop = 1'b0;
        rx_eop = 1'b0;
        rx_data = '0;
        rx_hdr = '0;
        rx_tag_valid = 1'b0;
        rx_tag_id = '0;
        rx_tag_context = '0;
        sop_valid = 1'b0;
        quiet = 1'b0;
        idle_bus_held = $test$plusargs("idle_bus_held");
        beat_credits_held = BEAT_CREDITS;
        header_credits_held = 3 * HEADER_CREDITS;
    end

    always @(posedge core_clk) begin
        logic [2:0] data_return;
        logic [2:0] header_return;
        int         returned;
        bit         accepted;
        logic [255:0] filler;

        data_return = {rx_cr_cpld, rx_cr_npd, rx_cr_pd};
        header_return = {rx_cr_cplh, rx_cr_nph, rx_cr_ph};
        sop_valid <= 1'b0;
        report_valid <= 1'b0;

        if (!core_rst_n) begin
            low_edges++;
            since = 0;
            if (low_edges >= 3 && (data_return != 0 || header_return != 0)) begin
                fail($sformatf("port %0d: credit returned in reset", PORT));
            end
            if (low_edges >= 3 && rx_tag_ready) begin
                fail($sformatf("port %0d: rx_tag_ready high in reset", PORT));
            end
            rx_valid <= 1'b0;
            rx_sop <= 1'b0;
            rx_eop <= 1'b0;
            rx_tag_valid <= 1'b0;
            busy = 0;
            gap_count = 0;
            tag_gap_count = 0;
            beat_gap_count = 0;
            wait_run = 0;
            tlps_started = 0;
            tlps_done = 0;
            done_cycle.delete();
            done_cycle.push_back(cycle);
            write_fence.delete();
            write_cycle.delete();
            ready_low_from = -1;
            beat_class.delete();
            beat_last.delete();
            beat_first.delete();
            beat_cycle.delete();
            beat_strict.delete();
            beat_follow.delete();
            beat_tlp.delete();
            pending_due.delete();
            pending_class.delete();
            for (int c = 0; c < 3; c++) begin
                header_credits[c] = HEADER_CREDITS;
            end
            beat_credits = BEAT_CREDITS;

            // a cut TLP or context write is discarded at both ends
            while (tlp_next < tlp_list.size() && phase_of(tlp_list[tlp_next]) < released_phase) begin
                tlp_next++;
            end
            while (tag_next < tag_list.size() && phase_of(tag_list[tag_next]) < released_phase) begin
                tag_next++;
            end
            quiet <= 1'b0;
        end else begin
            low_edges = 0;
            if (since < 1000000) begin
                since++;
            end

            // first accepting cycle
            if (since <= 2 && rx_tag_ready) begin
                fail($sformatf("port %0d: rx_tag_ready high at E%0d", PORT, since));
            end

            if (rx_valid && rx_sop) begin
                tlps_started++;
            end

            // tag context write sampled at this edge
            accepted = 0;
            if (rx_tag_valid) begin
                if (rx_tag_ready) begin
                    write_fence.push_back(tlps_started);
                    write_cycle.push_back(cycle);
                    if (records[tag_list[tag_next]][FLAG_HELD]) begin
                        check_held(tag_list[tag_next]);
                    end
                    if (records[tag_list[tag_next]][FLAG_STALLED] && !stalled) begin
                        fail($sformatf("port %0d: context write %0d taken after the planes released their credits",
                                       PORT, int'(records[tag_list[tag_next]][223:208])));
                    end
                    tag_accepted[int'(records[tag_list[tag_next]][223:208])] = 1;
                    tag_next++;
                    accepted = 1;
                end else begin
                    tag_stalls++;
                    if (since == 3) begin
                        fail($sformatf("port %0d: context write refused at E3", PORT));
                    end
                end
            end

            // beat sampled at this edge
            if (rx_valid) begin
                beats_sent++;
                if (rx_sop) begin
                    sop_seen[driven_tlp] = 1;
                    sop_valid <= 1'b1;
                    sop_tlp <= driven_tlp;
                    sop_cycle <= cycle;
                end
            end

            // credit returns, checked beat by beat in FIFO order
            returned = int'(data_return[0]) + int'(data_return[1]) + int'(data_return[2]);
            if (returned > 1) begin
                fail($sformatf("port %0d: two data credits in one cycle", PORT));
            end
            for (int c = 0; c < 3; c++) begin
                bit header_due;
                header_due = 0;
                if (data_return[c]) begin
                    if (beat_class.size() == 0) begin
                        fail($sformatf("port %0d: data credit with no beat outstanding", PORT));
                    end else begin
                        int loop;
                        loop = cycle - beat_cycle[0];
                        if (beat_class[0] != c) begin
                            fail($sformatf("port %0d: data credit of class %0d for a beat of class %0d",
                                           PORT, c, beat_class[0]));
                        end
                        header_due = beat_last[0];
                        if (loop > credit_loop) begin
                            credit_loop = loop;
                        end
                        if (beat_strict[0]) begin
                            if (loop > strict_loop) begin
                                strict_loop = loop;
                            end
                            if (loop > RETURN_EDGES) begin
                                late_beats++;
                                fail($sformatf("port %0d: credit of a beat of TLP %0d sampled at cycle %0d came %0d edges later, limit %0d",
                                               PORT, beat_tlp[0], beat_cycle[0], loop, RETURN_EDGES));
                            end
                        end
                        if (beat_follow[0]) begin
                            if (cycle - last_return > follow_gap) begin
                                follow_gap = cycle - last_return;
                            end
                            if (cycle - last_return > FOLLOW_EDGES) begin
                                fail($sformatf("port %0d: first credit of TLP %0d came %0d edges after the credit ahead of it, limit %0d",
                                               PORT, beat_tlp[0], cycle - last_return, FOLLOW_EDGES));
                            end
                        end
                        if (beat_first[0]) begin
                            return_gap = 0;
                        end else if (cycle - last_return > return_gap) begin
                            return_gap = cycle - last_return;
                        end
                        last_return = cycle;
                        if (beat_last[0]) begin
                            report_valid <= 1'b1;
                            report_tlp <= beat_tlp[0];
                            report_gap <= return_gap;
                            report_wait <= tlp_wait[beat_tlp[0]];
                            report_credit <= cycle;
                        end
                        void'(beat_class.pop_front());
                        void'(beat_last.pop_front());
                        void'(beat_first.pop_front());
                        void'(beat_cycle.pop_front());
                        void'(beat_strict.pop_front());
                        void'(beat_follow.pop_front());
                        void'(beat_tlp.pop_front());
                        pending_due.push_back(cycle + credit_delay - 1);
                        pending_class.push_back(3);
                    end
                end
                if (header_return[c] != header_due) begin
                    fail($sformatf("port %0d: header credit of class %0d %s", PORT, c,
                                   header_due ? "missing with the last beat" : "without a last beat"));
                end
                if (header_return[c]) begin
                    pending_due.push_back(cycle + credit_delay - 1);
                    pending_class.push_back(c);
                end
            end

            if (header_return != 0) begin
                tlps_done++;
                done_cycle.push_back(cycle);
            end

            // A full write queue drains once its head has no TLP ahead of it
            // in decode. The head is the fourth write back, and it is ready
            // at the latest when the last header credit of every TLP that
            // started before it was taken has come back.
            if (since > 2 && !rx_tag_ready) begin
                if (ready_low_from < 0) begin
                    ready_low_from = cycle;
                end
                if (write_fence.size() >= 4) begin
                    int head;
                    int ready;
                    head = write_fence.size() - 4;
                    if (tlps_done >= write_fence[head]) begin
                        ready = done_cycle[write_fence[head]];
                        ready = write_cycle[head] > ready ? write_cycle[head] : ready;
                        ready = ready_low_from > ready ? ready_low_from : ready;
                        if (cycle - ready + 1 > ready_wait) begin
                            ready_wait = cycle - ready + 1;
                        end
                        if (cycle - ready + 1 == READY_LOW_EDGES + 1) begin
                            fail($sformatf("port %0d: rx_tag_ready low for more than %0d edges behind a ready head write",
                                           PORT, READY_LOW_EDGES));
                        end
                    end
                end else begin
                    fail($sformatf("port %0d: rx_tag_ready low with %0d context writes taken", PORT,
                                   write_fence.size()));
                end
            end else begin
                ready_low_from = -1;
            end

            // A credit sampled at edge E serves a beat sampled at edge
            // E + credit_delay, and 4 is the latest the controller may use.
            while (pending_due.size() != 0 && pending_due[0] <= cycle) begin
                if (pending_class[0] == 3) begin
                    beat_credits++;
                end else begin
                    header_credits[pending_class[0]]++;
                end
                void'(pending_due.pop_front());
                void'(pending_class.pop_front());
            end
            if (beat_credits + beat_class.size() > BEAT_CREDITS) begin
                fail($sformatf("port %0d: more beat credits returned than granted", PORT));
            end
            for (int c = 0; c < 3; c++) begin
                if (header_credits[c] > HEADER_CREDITS) begin
                    fail($sformatf("port %0d: more header credits of class %0d returned than granted", PORT, c));
                end
            end

            // receive stream for the next edge
            rx_valid <= 1'b0;
            rx_sop <= 1'b0;
            rx_eop <= 1'b0;
            // An idle bus carries new filler in every cycle, or holds its
            // last values under +idle_bus_held (quiet ports for idle power)
            filler = junk(cycle);
            if (!idle_bus_held) begin
                rx_data <= filler;
                rx_hdr <= filler[255:128];
            end
            if (since >= 2) begin
                // writes for a deeper queue than this port's are not sent
                while (!busy && tlp_next < tlp_list.size() && released(tlp_list[tlp_next])
                       && descriptor_depth < tlp_depth[tlp_of(tlp_list[tlp_next])]) begin
                    tlp_next++;
                end
                if (!busy && tlp_next < tlp_list.size()) begin
                    int index;
                    index = tlp_list[tlp_next];
                    if (released(index) && (dep_of(index) == NONE || tag_accepted[dep_of(index)])) begin
                        if (gap_count < gap_of(index)) begin
                            gap_count++;
                        end else if (header_credits[class_of(index)] > 0 && beat_credits > 0) begin
                            header_credits[class_of(index)]--;
                            busy = 1;
                            beat = 0;
                            current = index;
                            gap_count = 0;
                            beat_gap_count = 0;
                            wait_run = 0;
                            wait_longest = 0;
                        end
                    end
                end

                // one beat credit for every beat, taken as the beat is sent
                if (busy) begin
                    if (beat_gap_count > 0) begin
                        beat_gap_count--;
                    end else if (beat_credits == 0) begin
                        wait_run++;
                        if (wait_run > wait_longest) begin
                            wait_longest = wait_run;
                        end
                    end else begin
                        beat_credits--;
                        wait_run = 0;
                        rx_valid <= 1'b1;
                        rx_sop <= beat == 0;
                        rx_eop <= beat == beats_of(current) - 1;
                        rx_data <= beat_data(current, beat);
                        if (beat == 0) begin
                            rx_hdr <= records[current][127:0];
                            driven_tlp = tlp_of(current);
                        end
                        beat_class.push_back(class_of(current));
                        beat_last.push_back(beat == beats_of(current) - 1);
                        beat_first.push_back(beat == 0);
                        beat_cycle.push_back(cycle + 1);
                        beat_strict.push_back(strict_of(current) || (beat == 0 && records[current][FLAG_FIRST]));
                        beat_follow.push_back(beat == 0 && records[current][FLAG_FOLLOW]);
                        beat_tlp.push_back(tlp_of(current));
                        beat++;
                        beat_gap_count = beat_gap_of(current);
                        if (beat == beats_of(current)) begin
                            tlp_wait[tlp_of(current)] = wait_longest;
                            busy = 0;
                            tlp_next++;
                        end
                    end
                end
            end

            // context writes for the next edge
            if (!rx_tag_valid || accepted) begin
                rx_tag_valid <= 1'b0;
                if (!idle_bus_held) begin
                    rx_tag_id <= filler[7:0];
                    rx_tag_context <= filler[127:64];
                end
                if (since >= 2 && tag_next < tag_list.size()) begin
                    int index;
                    index = tag_list[tag_next];
                    if (released(index) && (dep_of(index) == NONE || sop_seen[dep_of(index)])) begin
                        if (tag_gap_count < gap_of(index)) begin
                            tag_gap_count++;
                        end else begin
                            tag_gap_count = 0;
                            rx_tag_valid <= 1'b1;
                            rx_tag_id <= records[index][71:64];
                            rx_tag_context <= records[index][63:0];
                        end
                    end
                end
            end

            if (tracing(cycle) && (rx_valid || data_return != 0 || header_return != 0 || accepted)) begin
                $display("TRACE %0d port %0d: beat %0d sop %0d eop %0d, credits cpld/npd/pd %b cplh/nph/ph %b, %0d beat credits, context write %0d",
                         cycle, PORT, rx_valid, rx_sop, rx_eop, data_return, header_return, beat_credits, accepted);
            end

            beat_credits_held <= beat_credits;
            header_credits_held <= header_credits[0] + header_credits[1] + header_credits[2];
            quiet <= !busy
                     && (tlp_next >= tlp_list.size() || !released(tlp_list[tlp_next]))
                     && (tag_next >= tag_list.size() || !released(tag_list[tag_next]))
                     && beat_class.size() == 0
                     && pending_due.size() == 0
                     && header_credits[0] == HEADER_CREDITS
                     && header_credits[1] == HEADER_CREDITS
                     && header_credits[2] == HEADER_CREDITS
                     && beat_credits == BEAT_CREDITS;
        end
    end

endmodule
