package ppe_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import ppe_pkg::*;

  typedef bit [HEADER_BYTES*8-1:0] header_t;
  typedef bit [INSN_BITS-1:0] insn_t;
  typedef bit [RESULT_BITS-1:0] result_t;

  typedef enum int {
    STEP_NEXT,
    STEP_LOOKUP,
    STEP_END
  } step_t;

  // table response used by the testbench table and by the model
  function automatic bit [63:0] mix64(bit [63:0] x);
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic bit [63:0] table_hash(bit [KEY_BITS-1:0] key);
    bit [63:0] h;
    h = mix64(key[63:0] + 64'h9E37_79B9_7F4A_7C15);
    return mix64(h ^ key[127:64]);
  endfunction

  class ppe_table_function;
    virtual function bit [RSP_BITS-1:0] respond(bit [KEY_BITS-1:0] key);
      return table_hash(key);
    endfunction
  endclass

  // instruction word builder
  function automatic insn_t encode(bit [5:0] off, bit [15:0] mask, bit [15:0] value, bit [1:0] cond,
                                   bit [7:0] target, bit [3:0] op, bit [2:0] rd, bit [3:0] src,
                                   bit [15:0] imm);
    insn_t word;
    word = '0;
    word[F_OFF_LO +: 6] = off;
    word[F_MASK_LO +: 16] = mask;
    word[F_VALUE_LO +: 16] = value;
    word[F_COND_LO +: 2] = cond;
    word[F_TARGET_LO +: 8] = target;
    word[F_OP_LO +: 4] = op;
    word[F_RD_LO +: 3] = rd;
    word[F_SRC_LO +: 4] = src;
    word[F_IMM_LO +: 16] = imm;
    return word;
  endfunction

  class ppe_program;
    insn_t words[256];
    bit loaded[256];

    function void clear();
      foreach (words[i]) begin
        words[i] = '0;
        loaded[i] = 1'b0;
      end
    endfunction

    function new();
      clear();
    endfunction

    function void write(int address, insn_t word);
      words[address % 256] = word;
      loaded[address % 256] = 1'b1;
    endfunction

    function void copy_from(ppe_program other);
      foreach (words[i]) begin
        words[i] = other.words[i];
        loaded[i] = other.loaded[i];
      end
    endfunction

    function bit same_as(ppe_program other);
      foreach (words[i]) begin
        if (loaded[i] != other.loaded[i])
          return 1'b0;
        if (loaded[i] && words[i] != other.words[i])
          return 1'b0;
      end
      return 1'b1;
    endfunction
  endclass

  // one packet in one context
  class ppe_packet_model;
    header_t header;
    bit [SIDE_BITS-1:0] side;
    bit [6:0] base;
    bit [15:0] regs[8];
    bit [15:0] key_words[8];
    bit [RSP_BITS-1:0] last_response;
    bit [7:0] pc;
    int issued;
    int lookups;
    bit response_seen;
    bit waiting;
    bit ended;
    bit limit_reached;
    bit unloaded_fetch;
    bit [7:0] end_code;
    bit [7:0] end_pc;

    function new(header_t header, bit [SIDE_BITS-1:0] side);
      this.header = header;
      this.side = side;
      base = 0;
      foreach (regs[i]) begin
        regs[i] = '0;
        key_words[i] = '0;
      end
      last_response = '0;
      pc = 0;
      issued = 0;
      lookups = 0;
      response_seen = 0;
      waiting = 0;
      ended = 0;
      limit_reached = 0;
      unloaded_fetch = 0;
      end_code = 0;
      end_pc = 0;
    endfunction

    function bit [7:0] window_byte(int index);
      int position;
      if (index >= WINDOW_BYTES)
        return 8'h00;
      position = int'(base) + index;
      if (position >= HEADER_BYTES)
        return 8'h00;
      return header[position*8 +: 8];
    endfunction

    function bit [KEY_BITS-1:0] key();
      bit [KEY_BITS-1:0] value;
      foreach (key_words[i])
        value[i*16 +: 16] = key_words[i];
      return value;
    endfunction

    function bit [15:0] source(bit [3:0] src, bit [15:0] field);
      case (src)
        4'd8: return last_response[15:0];
        4'd9: return last_response[31:16];
        4'd10: return last_response[47:32];
        4'd11: return last_response[63:48];
        4'd12: return field;
        4'd13: return 16'(base);
        4'd14, 4'd15: return 16'h0000;
        default: return regs[src[2:0]];
      endcase
    endfunction

    function step_t step(ppe_program instructions);
      insn_t word;
      bit [5:0] off;
      bit [15:0] field;
      bit [15:0] masked;
      bit [1:0] cond;
      bit taken;
      bit [3:0] op;
      bit [2:0] rd;
      bit [15:0] operand;
      bit [15:0] imm;
      bit [15:0] sum;

      if (ended || waiting)
        return STEP_END;

      // step limit replaces the 256th instruction
      if (issued == STEP_LIMIT) begin
        ended = 1;
        limit_reached = 1;
        end_code = LIMIT_CODE;
        end_pc = pc;
        return STEP_END;
      end

      if (!instructions.loaded[pc])
        unloaded_fetch = 1;
      word = instructions.words[pc];
      issued++;

      off = word[F_OFF_LO +: 6];
      field = {window_byte(int'(off)), window_byte(int'(off) + 1)};
      masked = field & word[F_MASK_LO +: 16];
      cond = word[F_COND_LO +: 2];
      case (cond)
        COND_NEVER: taken = 0;
        COND_ALWAYS: taken = 1;
        COND_EQ: taken = masked == word[F_VALUE_LO +: 16];
        default: taken = masked != word[F_VALUE_LO +: 16];
      endcase

      op = word[F_OP_LO +: 4];
      rd = word[F_RD_LO +: 3];
      imm = word[F_IMM_LO +: 16];
      operand = source(word[F_SRC_LO +: 4], masked);

      case (op)
        OP_ADD: regs[rd] = operand + imm;
        OP_AND: regs[rd] = operand & imm;
        OP_SHL: regs[rd] = operand << imm[3:0];
        OP_SHR: regs[rd] = operand >> imm[3:0];
        OP_KEY: key_words[rd] = operand;
        OP_WIN: begin
          sum = operand + imm;
          base = (int'(sum) > MAX_BASE) ? 7'(MAX_BASE) : {sum[6:2], 2'b00};
        end
        OP_END: begin
          ended = 1;
          end_code = imm[7:0];
          end_pc = pc;
          return STEP_END;
        end
        default: ;
      endcase

      pc = taken ? word[F_TARGET_LO +: 8] : pc + 8'd1;

      if (op == OP_LOOKUP) begin
        waiting = 1;
        lookups++;
        return STEP_LOOKUP;
      end
      return STEP_NEXT;
    endfunction

    function void respond(bit [RSP_BITS-1:0] data);
      last_response = data;
      response_seen = 1;
      waiting = 0;
    endfunction

    function result_t result();
      result_t value;
      value = '0;
      foreach (regs[i])
        value[R_REGS_LO + i*16 +: 16] = regs[i];
      value[R_LR_LO +: RSP_BITS] = last_response;
      value[R_SIDE_LO +: SIDE_BITS] = side;
      value[R_CODE_LO +: 8] = end_code;
      value[R_PC_LO +: 8] = end_pc;
      value[R_LOOKUP_BIT] = response_seen;
      value[R_LIMIT_BIT] = limit_reached;
      return value;
    endfunction
  endclass

  // whole packet against a table that answers at once
  function automatic result_t run_packet(header_t header, bit [SIDE_BITS-1:0] side, ppe_program instructions,
                                         ppe_table_function table_function);
    ppe_packet_model packet;
    packet = new(header, side);
    while (!packet.ended) begin
      if (packet.step(instructions) == STEP_LOOKUP)
        packet.respond(table_function.respond(packet.key()));
    end
    return packet.result();
  endfunction

  function automatic ppe_packet_model trace_packet(header_t header, bit [SIDE_BITS-1:0] side,
                                                   ppe_program instructions, ppe_table_function table_function);
    ppe_packet_model packet;
    packet = new(header, side);
    while (!packet.ended) begin
      if (packet.step(instructions) == STEP_LOOKUP)
        packet.respond(table_function.respond(packet.key()));
    end
    return packet;
  endfunction

  // register map as seen over the ring
  class ppe_register_model;
    bit [7:0] engine_enable;
    bit [7:0] imem_addr;
    bit [7:0] imem_mask;
    bit [31:0] imem_data[4];
    int unsigned header_count;
    int unsigned result_count;
    int unsigned drop_count;
    ppe_program programs[NUM_ENGINES];

    function new();
      foreach (programs[e])
        programs[e] = new();
      reset();
    endfunction

    // packet reset, instruction memories keep their contents
    function void reset();
      engine_enable = 8'hFF;
      imem_addr = 0;
      imem_mask = 8'hFF;
      foreach (imem_data[i])
        imem_data[i] = 0;
      header_count = 0;
      result_count = 0;
      drop_count = 0;
    endfunction

    function bit [1:0] access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data);
      read_data = 0;
      case (address)
        REG_ID: read_data = ID_VALUE;
        REG_ENGINE_ENABLE: begin
          if (write)
            engine_enable = data[7:0];
          read_data = {24'd0, engine_enable};
        end
        REG_IMEM_ADDR: begin
          if (write)
            imem_addr = data[7:0];
          read_data = {24'd0, imem_addr};
        end
        REG_IMEM_MASK: begin
          if (write)
            imem_mask = data[7:0];
          read_data = {24'd0, imem_mask};
        end
        16'h0004, 16'h0005, 16'h0006, 16'h0007: begin
          if (write) begin
            imem_data[address[1:0]] = data;
            if (address == REG_IMEM_DATA3)
              send_word();
          end
          read_data = imem_data[address[1:0]];
        end
        REG_STATUS: read_data = 0;
        REG_HEADER_COUNT: read_data = header_count;
        REG_RESULT_COUNT: read_data = result_count;
        REG_DROP_COUNT: read_data = drop_count;
        REG_DISPATCH_LIMIT: read_data = 0;
        default: return STATUS_NO_REG;
      endcase
      if (write)
        read_data = 0;
      return STATUS_DONE;
    endfunction

    function void send_word();
      insn_t word;
      word = {imem_data[3], imem_data[2], imem_data[1], imem_data[0]};
      for (int e = 0; e < NUM_ENGINES; e++)
        if (imem_mask[e])
          programs[e].write(int'(imem_addr), word);
      imem_addr++;
    endfunction

    // program shared by every enabled engine, null when they differ
    function ppe_program enabled_program();
      int first;
      first = -1;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (!engine_enable[e])
          continue;
        if (first < 0)
          first = e;
        else if (!programs[e].same_as(programs[first]))
          return null;
      end
      if (first < 0)
        return null;
      return programs[first];
    endfunction
  endclass

endpackage
