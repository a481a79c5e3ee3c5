// ============================================================================
// rdc_csa_tree.sv  Carry-save reduction of summand rows
// ============================================================================

module rdc_csa_tree #(
  parameter int WIDTH = 24,
  parameter int ROWS  = 3,
  parameter int SUMS  = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [SUMS-1:0][WIDTH-1:0] sums
);

  if (ROWS <= SUMS) begin : g_done

    for (genvar r = 0; r < SUMS; r++) begin : g_row
      if (r < ROWS) begin : g_used
        assign sums[r] = rows[r];
      end else begin : g_empty
        assign sums[r] = '0;
      end
    end

  end else begin : g_level

    // Full adders on every whole group of three, but the last level
    // compresses only as many groups as it takes to reach SUMS rows.
    localparam int FULL   = ROWS / 3;
    localparam int GROUPS = (ROWS - SUMS < FULL) ? ROWS - SUMS : FULL;
    localparam int NEXT   = ROWS - GROUPS;

    logic [NEXT-1:0][WIDTH-1:0] level;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] carry;

      assign a = rows[3*g];
      assign b = rows[3*g+1];
      assign c = rows[3*g+2];

      assign carry = (a[WIDTH-2:0] & b[WIDTH-2:0])
                   | (a[WIDTH-2:0] & c[WIDTH-2:0])
                   | (b[WIDTH-2:0] & c[WIDTH-2:0]);

      assign level[2*g]   = a ^ b ^ c;
      assign level[2*g+1] = {carry, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
      assign level[r-GROUPS] = rows[r];
    end

    rdc_csa_tree #(
      .WIDTH (WIDTH),
      .ROWS  (NEXT),
      .SUMS  (SUMS)
    ) u_next (
      .rows (level),
      .sums (sums)
    );

  end

endmodule
