module ilm_engine_hash #(
  parameter int WAY = 0
) (
  input  logic [29:0] key,
  output logic [7:0]  row
);

  // row bit i of way w is the parity of the key bits in MASKS[w][i]
  localparam logic [29:0] MASKS [4][8] = '{
    '{
      30'h110e0410,
      30'h04102468,
      30'h0048214a,
      30'h200c7020,
      30'h04c08114,
      30'h01289880,
      30'h03021281,
      30'h080b4050
    },
    '{
      30'h08042470,
      30'h17210004,
      30'h0440410b,
      30'h00a6080c,
      30'h11008209,
      30'h20818840,
      30'h10101087,
      30'h021820a8
    },
    '{
      30'h14601440,
      30'h00990122,
      30'h004a0c81,
      30'h044e8008,
      30'h08886090,
      30'h20501220,
      30'h1200c904,
      30'h038808a0
    },
    '{
      30'h03840440,
      30'h00b00b01,
      30'h01496008,
      30'h19120180,
      30'h04150490,
      30'h00c28012,
      30'h08201225,
      30'h30804920
    }
  };

  for (genvar index = 0; index < 8; index++) begin : g_row
    assign row[index] = ^(key & MASKS[WAY][index]);
  end

endmodule
