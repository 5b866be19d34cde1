// Bank geometry

package accum_pkg;

    // Queue entry, decoded on entry
    typedef struct packed {
        logic        null_request;
        logic        last;
        logic        epoch;
        logic [3:0]  column;
        logic        parity;
        logic [2:0]  bank;
        logic [9:0]  address;
        logic [3:0]  stripe;
        logic [12:0] q;
    } entry_t;

    // Group request as it travels to the group
    typedef struct packed {
        logic        valid;
        logic        drain;
        logic        clear;
        logic [2:0]  bank;
        logic [9:0]  address;
        logic [12:0] q;
    } request_t;

    // Replace division by 12 and 10 with x * 683 >> 13 and z * 205 >> 11, exact for x < 384 and z < 320
    // Write the products as sums of shifts, because a product operator is mapped onto a multiplier block.
    function automatic logic [4:0] block_of(input logic [8:0] x);
        logic [18:0] wide;
        wide = 19'(x);
        return 5'(((wide << 9) + (wide << 7) + (wide << 5) + (wide << 3) + (wide << 1) + wide) >> 13);
    endfunction

    function automatic logic [4:0] row_of(input logic [8:0] z);
        logic [17:0] wide;
        wide = 18'(z);
        return 5'(((wide << 7) + (wide << 6) + (wide << 3) + (wide << 2) + wide) >> 11);
    endfunction

    function automatic logic [3:0] column_of(input logic [8:0] x);
        logic [8:0] block;
        block = 9'(block_of(x));
        return 4'(x - (block << 3) - (block << 2));
    endfunction

    function automatic logic [2:0] bank_of(input logic [8:0] z);
        logic [8:0] row;
        row = 9'(row_of(z));
        return 3'((z - (row << 3) - (row << 1)) >> 1);
    endfunction

    // Find (x div 4) mod 3, the column quad of a drain read
    // Bit i of x div 4 weighs 1 or 2 modulo 3, so a sum of at most 10 is reduced instead of dividing.
    function automatic logic [1:0] quad_of(input logic [8:0] x);
        logic [3:0] weight;
        weight = '0;
        for (int i = 2; i < 9; i++) weight = weight + (i % 2 == 0 ? 4'(x[i]) : 4'(x[i]) << 1);
        return 2'(weight % 4'd3);
    endfunction

    // Pick the first requester after the last one granted
    function automatic logic [2:0] first_one(input logic [5:0] request);
        for (int i = 0; i < 6; i++) if (request[i]) return 3'(i);
        return 3'd0;
    endfunction

    function automatic logic [2:0] rotate_pick(input logic [5:0] request, input logic [2:0] last);
        logic [5:0] after_last;
        after_last = request & ~((6'd2 << last) - 6'd1);
        return (after_last != 6'd0) ? first_one(after_last) : first_one(request);
    endfunction

    // Tell whether lane first comes before lane second in the rotation after lane last
    function automatic logic precedes(input int first, input int second, input logic [2:0] last);
        logic result;
        result = 1'b0;
        for (int p = 0; p < 6; p++)
            if (last == 3'(p)) result = ((first + 5 - p) % 6) < ((second + 5 - p) % 6);
        return result;
    endfunction

endpackage
