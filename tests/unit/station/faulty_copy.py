#!/usr/bin/env python3
"""Copy rtl/ with one known fault, for showing that a bench or a property run catches it."""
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
    # index 17 also writes DELAY
    "delay_alias": ("station_regs.sv", [
        ("if (selected && reg_addr[4:0] == REG_DELAY) begin",
         "if (selected && reg_addr[3:0] == REG_DELAY[3:0]) begin"),
    ]),
    # the run bit committed from a write in the commit cycle
    "commit_bypass": ("station_regs.sv", [
        ("run <= cfg_shadow[RUN_BIT];",
         "run <= (selected && reg_addr[4:0] == REG_CHAIN_CFG) ? reg_wdata[RUN_BIT] : cfg_shadow[RUN_BIT];"),
    ]),
    # a fetch in the cycle before the port swap starts on the old bank
    "swap_edge": ("acc_bank.sv", [
        ("(fetch_pending && !hold && !swap_early)",
         "(fetch_pending && !hold)"),
    ]),
    # the fetch word counter stops at 127
    "fetch_wrap": ("acc_bank.sv", [
        ("fetch_word <= fetch_word + 7'd1;",
         "fetch_word <= (fetch_word == 7'd127) ? 7'd127 : fetch_word + 7'd1;"),
    ]),
    # the banks stay where they are at a swap that ends a stop
    "stopped_swap": ("acc_bank.sv", [
        ("fill_bank <= !fill_bank;",
         "fill_bank <= first_dump ? fill_bank : !fill_bank;"),
    ]),
    # the delay line's swap pipeline without its reset
    "swap_pipe_reset": ("delay_line.sv", [
        ("""      swap_pipe <= '0;
    end else begin""",
         """    end else begin"""),
        ("""      swap_pipe <= {swap_pipe[1:0], swap};
    end
  end""",
         """    end
    swap_pipe <= {swap_pipe[1:0], swap};
  end"""),
    ]),
    # the interpolator's swap flag without its reset
    "z_swap_reset": ("frac_interp.sv", [
        ("""      z_swap <= 1'b0;
    end else begin
      z_strobe <= window_strobe;
      z_swap <= window_swap;
    end""",
         """    end else begin
      z_strobe <= window_strobe;
    end
    z_swap <= window_swap;"""),
    ]),
}


def strip_assertions(text):
    """Drop the concurrent assertions, which the formal front end cannot read."""
    while "assert property" in text:
        start = text.rindex("\n", 0, text.index("assert property")) + 1
        depth = 0
        end = start
        while True:
            char = text[end]
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            elif char == ";" and depth == 0:
                break
            end += 1
        text = text[:start] + text[end + 1:].lstrip(" ")
    return text


def main():
    arguments = [a for a in sys.argv[1:] if a != "--strip-assertions"]
    strip = len(arguments) != len(sys.argv) - 1
    if len(arguments) != 3 or arguments[0] not in list(FAULTS) + ["none"]:
        sys.exit(f"usage: faulty_copy.py [--strip-assertions] {{{','.join(FAULTS)},none}} RTL_DIR OUT_DIR")
    name, source, target = arguments[0], pathlib.Path(arguments[1]), pathlib.Path(arguments[2])
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    if name != "none":
        file, edits = FAULTS[name]
        text = (target / file).read_text()
        for old, new in edits:
            if text.count(old) != 1:
                sys.exit(f"{name}: the text to change is not found once in {file}")
            text = text.replace(old, new)
        (target / file).write_text(text)
    if strip:
        for path in target.glob("*.sv"):
            path.write_text(strip_assertions(path.read_text()))


if __name__ == "__main__":
    main()
