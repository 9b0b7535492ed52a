import os
import sys

# Each mutant is one or more exact replacements in one RTL file. Every old text has to
# occur exactly once, so a change in the RTL stops the copy instead of moving the mutant.
MUTANTS = {
    # threshold gate always open (top survivor 18)
    "top_dfe_threshold_gate": ("rtl/top/top_dfe.v", [(
        "  rxdsp_clock_gate u_clock_gate_threshold (\n"
        "    .clk         (clk),\n"
        "    .enable      (threshold_load),\n"
        "    .test_enable (scan_en),\n",
        "  rxdsp_clock_gate u_clock_gate_threshold (\n"
        "    .clk         (clk),\n"
        "    .enable      (threshold_load),\n"
        "    .test_enable (1'b1),\n",
    )]),

    # rxclk test clock tied high (top mutant 30 of release 3.0, caught by the test-mode phase)
    "lane_clocks_rxclk_test": ("rtl/lane/lane_clocks.v", [(
        "  rxdsp_clock_mux u_clock_mux_rxclk (\n"
        "    .clk_func  (rxclk),\n"
        "    .clk_test  (test_clk),\n",
        "  rxdsp_clock_mux u_clock_mux_rxclk (\n"
        "    .clk_func  (rxclk),\n"
        "    .clk_test  (1'b1),\n",
    )]),

    # deadline without reset (lane survivor 92)
    "lane_lms_deadline": ("rtl/lane/lane_lms.v", [
        ("      tag_at_ffe <= 1'b0;\n"
         "      deadline <= 1'b0;\n",
         "      tag_at_ffe <= 1'b0;\n"),
        ("      deadline <= count_filled & (sample_count[5:0] == 6'd1);\n"
         "    end\n"
         "  end\n",
         "    end\n"
         "  end\n"
         "\n"
         "  always @(posedge clk) begin\n"
         "    deadline <= count_filled & (sample_count[5:0] == 6'd1);\n"
         "  end\n"),
    ]),

    # next_rows without reset (lane survivor 23)
    "lane_tx_store_next_rows": ("rtl/lane/lane_tx_store.v", [
        ("      next_rows <= 72'd0;\n", ""),
        ("      next_rows <= {next_rows[53:0], next_skipped, next_new};\n", ""),
        ("      next_rows <= {next_rows[62:0], next_new};\n"
         "      window1_rows <= {window1_rows[20:0], window1_new};\n"
         "      window2_rows <= {window2_rows[20:0], window2_new};\n"
         "    end\n"
         "  end\n",
         "      window1_rows <= {window1_rows[20:0], window1_new};\n"
         "      window2_rows <= {window2_rows[20:0], window2_new};\n"
         "    end\n"
         "  end\n"
         "\n"
         "  always @(posedge clk_smp) begin\n"
         "    if (slip_forward) begin\n"
         "      next_rows <= {next_rows[53:0], next_skipped, next_new};\n"
         "    end else if (!slip_backward) begin\n"
         "      next_rows <= {next_rows[62:0], next_new};\n"
         "    end\n"
         "  end\n"),
    ]),
}

# COPIES
# Usage: mutant_copies.py OUT_DIR [MUTANT...], one folder of OUT_DIR for each mutant
out_dir = sys.argv[1]
names = sys.argv[2:] or list(MUTANTS)
failed = False
for name in names:
    if name not in MUTANTS:
        sys.exit(f"mutant_copies: no mutant {name}")
    path, edits = MUTANTS[name]
    text = open(path).read()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            print(f"mutant_copies: FAIL {name}: {count} places in {path} for {old.splitlines()[0].strip()!r}, one was expected")
            failed = True
            break
        text = text.replace(old, new)
    else:
        folder = os.path.join(out_dir, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, os.path.basename(path)), "w") as handle:
            handle.write(text)
        print(f"mutant_copies: {name}: {path}, {len(edits)} edits")
if failed:
    sys.exit(1)
