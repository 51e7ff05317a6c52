"""Write a copy of a hand-off Liberty whose clk_core pin lacks its minimum pulse width attributes
(missing), or holds its low phase to 0.40 of the period in place of 0.48 (short)."""
import re
import sys


def main(source, target, kind):
    text = open(source).read()
    start = text.find('pin("clk_core") {')
    end = text.find("\n    }\n", start)
    if start < 0 or end < 0:
        print(f"{source}: no clk_core pin")
        return 1
    pin = text[start:end]
    high = re.search(r"min_pulse_width_high : ([0-9.]+);", pin)
    if not high or "min_pulse_width_low" not in pin:
        print(f"{source}: clk_core has no minimum pulse width to change")
        return 1
    if kind == "missing":
        pin = re.sub(r"\n *min_pulse_width_(high|low) : [0-9.]+;", "", pin)
    elif kind == "short":
        short = f"{float(high.group(1)) * 0.40 / 0.48:.4f}"
        pin = re.sub(r"min_pulse_width_low : [0-9.]+;", f"min_pulse_width_low : {short};", pin)
        pin = re.sub(r'(fall_constraint \(scalar\) \{ values \(")[0-9.]+', rf"\g<1>{short}", pin)
    else:
        print(f"unknown kind {kind}")
        return 1
    open(target, "w").write(text[:start] + pin + text[end:])
    print(f"{target}: clk_core pulse width {kind}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
