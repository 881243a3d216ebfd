#!/usr/bin/env python3
"""Copy rtl/ with one known fault, for showing that a unit bench catches it."""
import pathlib
import shutil
import sys

# fault name: (file, [(text, replacement), ...])
FAULTS = {
    # bit 13 of the pre-accumulator's real sum inverted
    "accum_sign": ("lag_chain.sv", [
        ("accum_re[i] <= (restart ? 14'sd0 : accum_re[i]) + (valid[i] ? 14'(half_re[i]) : 14'sd0);",
         "accum_re[i] <= ((restart ? 14'sd0 : accum_re[i]) + (valid[i] ? 14'(half_re[i]) : 14'sd0)) ^ 14'h2000;"),
    ]),
    # fetches not held from the swap to the final drain write
    "fetch_hold": ("acc_bank.sv", [
        ("(fetch_pending && !hold && !swap_early)",
         "(fetch_pending && !swap_early)"),
    ]),
    # a write also clocks the drain datapath in the next cycle
    "read_return": ("acc_bank.sv", [
        ("read_return <= ram_ce && !ram_we;",
         "read_return <= ram_ce;"),
    ]),
    # bit 0 of the drain's chain select inverted at every tap step
    "drain_chain_steps": ("acc_bank.sv", [
        ("""            drain_tap <= '0;
            drain_chain <= drain_chain + 3'd1;
          end else begin
            drain_tap <= drain_tap + 1'b1;
          end""",
         """            drain_tap <= '0;
            drain_chain <= (drain_chain + 3'd1) ^ 3'd1;
          end else begin
            drain_tap <= drain_tap + 1'b1;
            drain_chain <= drain_chain ^ 3'd1;
          end"""),
    ]),
    # bit 0 of the drain's chain select inverted in every cycle without a dump
    "drain_chain": ("acc_bank.sv", [
        ("""      end else if (draining) begin
        step <= step + 8'd1;""",
         """      end else if (draining) begin
        drain_chain <= drain_chain ^ 3'd1;
        step <= step + 8'd1;"""),
        ("""            drain_chain <= drain_chain + 3'd1;""",
         """            drain_chain <= (drain_chain + 3'd1) ^ 3'd1;"""),
        ("""          end
        end
      end

      if (swap) begin""",
         """          end
        end
      end else begin
        drain_chain <= drain_chain ^ 3'd1;
      end

      if (swap) begin"""),
    ]),
    # bit 1 of the drain select inverted in every cycle without a dump
    "drain_tap": ("acc_bank.sv", [
        ("""        if (step == LAST_STEP) begin
          draining <= 1'b0;
        end
        if (!step[0] && step != 8'd0) begin
          if (drain_tap == TAP_BITS'(LAGS - 1)) begin
            drain_tap <= '0;
            drain_chain <= drain_chain + 3'd1;
          end else begin
            drain_tap <= drain_tap + 1'b1;
          end
        end
      end
""",
         """        if (step == LAST_STEP) begin
          draining <= 1'b0;
        end
        drain_tap <= drain_tap ^ TAP_BITS'(2);
        if (!step[0] && step != 8'd0) begin
          if (drain_tap == TAP_BITS'(LAGS - 1)) begin
            drain_tap <= TAP_BITS'(2);
            drain_chain <= drain_chain + 3'd1;
          end else begin
            drain_tap <= (drain_tap + 1'b1) ^ TAP_BITS'(2);
          end
        end
      end else begin
        drain_tap <= drain_tap ^ TAP_BITS'(2);
      end
"""),
    ]),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: faulty_copy.py {{{','.join(FAULTS)}}} RTL_DIR OUT_DIR")
    name, source, target = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    file, edits = FAULTS[name]
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    text = (target / file).read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"{name}: the text to change is not found once in {file}")
        text = text.replace(old, new)
    (target / file).write_text(text)


if __name__ == "__main__":
    main()
