// The conflict arbiter keeps a four-entry issue window in age order and issues up to two samples a
// cycle, slot A from the oldest entry and slot B from the oldest later one whose banks do not
// overlap A's. Both drive the bank pins in the same cycle, then the window compacts and takes up
// to two new taps, each with the next reorder-buffer tag. Overlap bits between entries are kept
// in flops, and a fill beat takes the banks that the pick leaves idle.

module dce_arbiter (
    input  logic                 clk,
    input  logic                 rst_leaf_n,

    // Entries from address generation, tap 0 older
    input  logic                 entry_valid,
    output logic                 entry_accept,
    input  logic [1:0][7:0]      entry_banks,
    input  logic [1:0][3:0]      entry_neighbor_valid,
    input  logic [1:0][3:0]      entry_column,
    input  logic [1:0][3:0]      entry_column_next,
    input  logic [1:0][1:0]      entry_column_class,
    input  logic [1:0]           entry_row_class,
    input  logic [1:0][3:0]      entry_row_even,
    input  logic [1:0][3:0]      entry_row_odd,
    input  logic [1:0][3:0]      entry_fraction_x,
    input  logic [1:0][3:0]      entry_fraction_y,
    input  logic [1:0][7:0]      entry_mask,
    input  logic                 entry_row_parity,

    // Reorder buffer
    input  logic                 rob_retire,

    // Fill beat
    input  logic                 fill_request,
    input  logic [7:0]           fill_banks,
    output logic                 fill_grant,

    // Bank pins
    output logic [7:0]           bank_read,
    output logic [7:0][7:0]      bank_address,

    // Bank-read stage, per slot
    output logic [1:0]           slot_valid,
    output logic [1:0][3:0][2:0] slot_neighbor_bank,
    output logic [1:0][3:0]      slot_neighbor_valid,
    output logic [1:0][3:0]      slot_fraction_x,
    output logic [1:0][3:0]      slot_fraction_y,
    output logic [1:0][7:0]      slot_mask,
    output logic [1:0][3:0]      slot_rob_tag,
    output logic [1:0]           slot_row_parity
);

    localparam int Entries = 4;
    localparam int Sources = Entries + 2;

    // An entry has an address part, which the bank pins use, and a sample part, which goes on to
    // the interpolator. first_bank is the bank of neighbor (x0, y0).
    typedef struct packed {
        logic [7:0] banks;
        logic [3:0] column;
        logic [3:0] column_next;
        logic [1:0] column_class;
        logic [3:0] row_even;
        logic [3:0] row_odd;
    } address_t;

    typedef struct packed {
        logic [2:0] first_bank;
        logic [3:0] neighbor_valid;
        logic [3:0] fraction_x;
        logic [3:0] fraction_y;
        logic [7:0] mask;
        logic [3:0] rob_tag;
        logic       row_parity;
    } sample_t;

    // Window state
    // The overlap matrix is symmetric. window_fill_overlap is taken against the fill banks of the
    // cycle before, which are the held beat's banks whenever fill_hold is set.
    logic [Entries-1:0] window_valid;
    address_t           window_address [Entries];
    sample_t            window_sample [Entries];
    logic [Entries-1:0] window_overlap [Entries];
    logic [Entries-1:0] window_fill_overlap;
    logic               fill_hold;
    logic [1:0]         fill_wait;
    logic [3:0]         tag_next;
    logic [4:0]         rob_used;
    logic               rob_space;

    // Incoming taps
    address_t incoming_address [2];
    sample_t  incoming_sample [2];

    always_comb begin
        for (int t = 0; t < 2; t++) begin
            address_t address;
            sample_t  sample;
            address.banks = entry_banks[t];
            address.column = entry_column[t];
            address.column_next = entry_column_next[t];
            address.column_class = entry_column_class[t];
            address.row_even = entry_row_even[t];
            address.row_odd = entry_row_odd[t];
            sample.first_bank = {entry_row_class[t], entry_column_class[t]};
            sample.neighbor_valid = entry_neighbor_valid[t];
            sample.fraction_x = entry_fraction_x[t];
            sample.fraction_y = entry_fraction_y[t];
            sample.mask = entry_mask[t];
            sample.rob_tag = tag_next + 4'(t);
            sample.row_parity = entry_row_parity;
            incoming_address[t] = address;
            incoming_sample[t] = sample;
        end
    end

    // Banks and words of every entry
    // Every entry's word for every bank is formed from its flops beside the pick, so the pick
    // only steers finished addresses.
    logic [7:0] window_banks [Entries];
    logic [7:0] entry_word [Entries][8];

    always_comb begin
        for (int j = 0; j < Entries; j++) begin
            address_t address;
            address = window_address[j];
            window_banks[j] = address.banks;
            for (int i = 0; i < 8; i++) begin
                logic [3:0] row_word;
                logic [3:0] column_word;
                row_word = (i >= 4) ? address.row_odd : address.row_even;
                column_word = (2'(i % 4) < address.column_class) ? address.column_next : address.column;
                entry_word[j][i] = {row_word, column_word};
            end
        end
    end

    // Admission
    // Two taps fit when at most two entries stay after the pick. Without a fill hold, slot A always
    // issues, so three valid entries are enough.
    logic enter;

    assign entry_accept = rob_space & (!window_valid[2] | (!window_valid[3] & !fill_hold));
    assign enter = entry_valid & entry_accept;

    // Pick
    logic [Entries-1:0] eligible;
    logic [3:1]         partner;
    logic [Entries-1:0] select_first;
    logic [Entries-1:0] select_partner;
    logic [Entries-1:0] select_a;
    logic [Entries-1:0] select_b;
    logic [Entries-1:0] issue;

    assign eligible = window_valid & ~window_fill_overlap;
    assign partner = window_valid[3:1] & ~window_overlap[0][3:1];

    assign select_first[0] = eligible[0];
    assign select_first[1] = eligible[1] & !eligible[0];
    assign select_first[2] = eligible[2] & !eligible[1] & !eligible[0];
    assign select_first[3] = eligible[3] & !eligible[2] & !eligible[1] & !eligible[0];

    assign select_partner[0] = 1'b0;
    assign select_partner[1] = partner[1];
    assign select_partner[2] = partner[2] & !partner[1];
    assign select_partner[3] = partner[3] & !partner[2] & !partner[1];

    assign select_a = fill_hold ? select_first : {3'b000, window_valid[0]};
    assign select_b = fill_hold ? 4'b0000 : select_partner;
    assign issue = select_a | select_b;

    // Bank pins
    // Slots A and B never share a bank, so each bank takes its word from the one issued entry
    // that uses it.
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            bank_read[i] = 1'b0;
            bank_address[i] = '0;
            for (int j = 0; j < Entries; j++) begin
                if (issue[j] && window_banks[j][i]) begin
                    bank_read[i] = 1'b1;
                    bank_address[i] = bank_address[i] | entry_word[j][i];
                end
            end
        end
    end

    // Fill beat
    // The grant comes after the pick and uses the fill banks of this cycle, so a new beat never
    // takes a bank that a slot reads. Under a fill hold no issued entry overlaps the held beat, so
    // only the normal pick is tested, which keeps the hold select off this path.
    logic [Entries-1:0] fill_overlap;
    logic               fill_conflict;

    always_comb begin
        for (int j = 0; j < Entries; j++) begin
            fill_overlap[j] = |(window_banks[j] & fill_banks);
        end
    end

    assign fill_conflict = (window_valid[0] & fill_overlap[0]) | (|(select_partner[3:1] & fill_overlap[3:1]));
    assign fill_grant = fill_request & (fill_hold | !fill_conflict);

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            fill_wait <= '0;
            fill_hold <= 1'b0;
        end else begin
            if (!fill_request || fill_grant) begin
                fill_wait <= '0;
            end else if (fill_wait != 2'd3) begin
                fill_wait <= fill_wait + 2'd1;
            end
            fill_hold <= fill_request & !fill_grant & (fill_wait == 2'd3);
        end
    end

    // Compaction
    // A kept entry moves down by the number of issued entries below it, and the new taps go
    // behind the kept ones. Sources 0..3 are the old entries and 4..5 the new taps, in age order.
    // At most two entries issue, so every count here is one-hot over 0, 1 and 2.
    logic [Entries-1:0] kept;
    logic [Entries-1:0] below_none;
    logic [Entries-1:0] below_one;
    logic [Entries-1:0] below_two;
    logic               issued_none;
    logic               issued_one;
    logic               issued_two;
    logic [Entries:0]   valid_count;
    logic [Entries:0]   kept_count;
    logic [Sources-1:0] source [Entries];

    assign kept = window_valid & ~issue;

    assign below_none[0] = 1'b1;
    assign below_one[0] = 1'b0;
    assign below_two[0] = 1'b0;
    assign below_none[1] = !issue[0];
    assign below_one[1] = issue[0];
    assign below_two[1] = 1'b0;
    assign below_none[2] = !issue[0] & !issue[1];
    assign below_one[2] = issue[0] ^ issue[1];
    assign below_two[2] = issue[0] & issue[1];
    assign below_none[3] = !issue[0] & !issue[1] & !issue[2];
    assign below_one[3] = (issue[0] | issue[1] | issue[2]) & !below_two[3];
    assign below_two[3] = (issue[0] & issue[1]) | (issue[0] & issue[2]) | (issue[1] & issue[2]);

    assign issued_two = !fill_hold & window_valid[0] & (|partner);
    assign issued_one = fill_hold ? (|eligible) : (window_valid[0] & !(|partner));
    assign issued_none = !issued_one & !issued_two;

    // window_valid is a thermometer code
    assign valid_count[0] = !window_valid[0];
    assign valid_count[1] = window_valid[0] & !window_valid[1];
    assign valid_count[2] = window_valid[1] & !window_valid[2];
    assign valid_count[3] = window_valid[2] & !window_valid[3];
    assign valid_count[4] = window_valid[3];

    always_comb begin
        for (int k = 0; k <= Entries; k++) begin
            kept_count[k] = valid_count[k] & issued_none;
            if (k + 1 <= Entries) begin
                kept_count[k] = kept_count[k] | (valid_count[k+1] & issued_one);
            end
            if (k + 2 <= Entries) begin
                kept_count[k] = kept_count[k] | (valid_count[k+2] & issued_two);
            end
        end
    end

    always_comb begin
        for (int p = 0; p < Entries; p++) begin
            for (int a = 0; a < Entries; a++) begin
                if (a == p) begin
                    source[p][a] = kept[a] & below_none[a];
                end else if (a == p + 1) begin
                    source[p][a] = kept[a] & below_one[a];
                end else if (a == p + 2) begin
                    source[p][a] = kept[a] & below_two[a];
                end else begin
                    source[p][a] = 1'b0;
                end
            end
            source[p][Entries] = enter & kept_count[p];
            source[p][Entries+1] = (p > 0) ? (enter & kept_count[p-1]) : 1'b0;
        end
    end

    // Overlaps between every pair of sources
    address_t           candidate_address [Sources];
    sample_t            candidate_sample [Sources];
    logic [7:0]         candidate_banks [Sources];
    logic [Sources-1:0] candidate_overlap [Sources];
    logic [Sources-1:0] candidate_fill_overlap;

    always_comb begin
        for (int s = 0; s < Entries; s++) begin
            candidate_address[s] = window_address[s];
            candidate_sample[s] = window_sample[s];
            candidate_banks[s] = window_banks[s];
        end
        for (int t = 0; t < 2; t++) begin
            candidate_address[Entries+t] = incoming_address[t];
            candidate_sample[Entries+t] = incoming_sample[t];
            candidate_banks[Entries+t] = entry_banks[t];
        end

        for (int s = 0; s < Sources; s++) begin
            for (int t = 0; t < Sources; t++) begin
                if (s < Entries && t < Entries) begin
                    candidate_overlap[s][t] = window_overlap[s][t];
                end else begin
                    candidate_overlap[s][t] = (s != t) && (|(candidate_banks[s] & candidate_banks[t]));
                end
            end
            candidate_fill_overlap[s] = |(candidate_banks[s] & fill_banks);
        end
    end

    // Next window
    logic [Entries-1:0] next_valid;
    address_t           next_address [Entries];
    sample_t            next_sample [Entries];
    logic [Entries-1:0] next_overlap [Entries];
    logic [Entries-1:0] next_fill_overlap;

    always_comb begin
        for (int p = 0; p < Entries; p++) begin
            next_valid[p] = |source[p];
            next_address[p] = '0;
            next_sample[p] = '0;
            next_fill_overlap[p] = 1'b0;
            for (int s = 0; s < Sources; s++) begin
                if (source[p][s]) begin
                    next_address[p] = next_address[p] | candidate_address[s];
                    next_sample[p] = next_sample[p] | candidate_sample[s];
                    next_fill_overlap[p] = next_fill_overlap[p] | candidate_fill_overlap[s];
                end
            end
        end

        for (int p = 0; p < Entries; p++) begin
            next_overlap[p] = '0;
        end
        for (int p = 0; p < Entries; p++) begin
            for (int q = 0; q < Entries; q++) begin
                logic pair_overlap;
                pair_overlap = 1'b0;
                for (int s = 0; s < Sources; s++) begin
                    for (int t = 0; t < Sources; t++) begin
                        if (s < t) begin
                            pair_overlap = pair_overlap | (source[p][s] & source[q][t] & candidate_overlap[s][t]);
                        end
                    end
                end
                if (p < q) begin
                    next_overlap[p][q] = pair_overlap;
                    next_overlap[q][p] = pair_overlap;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            window_valid <= '0;
        end else begin
            window_valid <= next_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < Entries; p++) begin
            window_address[p] <= next_address[p];
            window_sample[p] <= next_sample[p];
            window_overlap[p] <= next_overlap[p];
        end
        window_fill_overlap <= next_fill_overlap;
    end

    // Reorder-buffer tags
    // rob_space is registered, so a tag that retires in this cycle counts from the next.
    logic [4:0] rob_used_next;

    assign rob_used_next = rob_used + (enter ? 5'd2 : 5'd0) - 5'(rob_retire);

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            tag_next <= '0;
            rob_used <= '0;
            rob_space <= 1'b1;
        end else begin
            if (enter) begin
                tag_next <= tag_next + 4'd2;
            end
            rob_used <= rob_used_next;
            rob_space <= (rob_used_next <= 5'd14);
        end
    end

    // Bank-read stage registers
    // An idle slot reads as zero, so the slot registers hold still while nothing issues.
    sample_t              slot_a;
    sample_t              slot_b;
    logic [1:0][3:0][2:0] picked_neighbor_bank;
    logic [1:0][3:0]      picked_neighbor_valid;
    logic [1:0][3:0]      picked_fraction_x;
    logic [1:0][3:0]      picked_fraction_y;
    logic [1:0][7:0]      picked_mask;
    logic [1:0][3:0]      picked_rob_tag;
    logic [1:0]           picked_row_parity;

    always_comb begin
        slot_a = '0;
        slot_b = '0;
        for (int j = 0; j < Entries; j++) begin
            if (select_a[j]) begin
                slot_a = slot_a | window_sample[j];
            end
            if (select_b[j]) begin
                slot_b = slot_b | window_sample[j];
            end
        end
    end

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            sample_t         picked;
            logic [3:0][2:0] neighbor_bank;
            picked = (s == 0) ? slot_a : slot_b;
            neighbor_bank[0] = picked.first_bank;
            neighbor_bank[1] = {picked.first_bank[2], picked.first_bank[1:0] + 2'd1};
            neighbor_bank[2] = {!picked.first_bank[2], picked.first_bank[1:0]};
            neighbor_bank[3] = {!picked.first_bank[2], picked.first_bank[1:0] + 2'd1};
            picked_neighbor_bank[s] = neighbor_bank;
            picked_neighbor_valid[s] = picked.neighbor_valid;
            picked_fraction_x[s] = picked.fraction_x;
            picked_fraction_y[s] = picked.fraction_y;
            picked_mask[s] = picked.mask;
            picked_rob_tag[s] = picked.rob_tag;
            picked_row_parity[s] = picked.row_parity;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            slot_valid <= '0;
        end else begin
            slot_valid <= {|select_b, |select_a};
        end
    end

    // Slot registers
    // Each neighbor's bank is registered in full, so the interpolator's crossbar selects start from
    // flops. Synthesis keeps the 12 bits that do not repeat the first bank.
    always_ff @(posedge clk) begin
        slot_neighbor_bank <= picked_neighbor_bank;
        slot_neighbor_valid <= picked_neighbor_valid;
        slot_fraction_x <= picked_fraction_x;
        slot_fraction_y <= picked_fraction_y;
        slot_mask <= picked_mask;
        slot_rob_tag <= picked_rob_tag;
        slot_row_parity <= picked_row_parity;
    end

endmodule
