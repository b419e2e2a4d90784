"""Print the worst path of a timing report (report_checks format) in a few lines."""
import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if block.startswith("Startpoint: ") and slack:
            yield float(slack.group(1)), block


def main():
    text = open(sys.argv[1]).read()
    found = list(paths(text))
    if not found:
        raise SystemExit(f"{sys.argv[1]}: no path with a slack")
    slack, block = min(found, key=lambda item: item[0])
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    group = re.search(r"^Path Group: (.*)$", block, re.M)
    print(f"slack {slack * 1000:+.1f} ps, {group.group(1) if group else ''}")
    print(f"  from {start}")
    print(f"  to   {end}")
    # Largest stage delays of the data path; clock tree cells are left out.
    stages = re.findall(r"^\s+\d+\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)\s+([0-9.]+) [v^] (\S+) \((\S+)\)", block, re.M)
    clock = re.compile(r"clkbuf|clkload|u_icg|_core_clk/|_ring_clk/|^(core|ring)_clk$")
    data = [stage for stage in stages if not clock.search(stage[2])]
    for delay, time, pin, cell in sorted(data, key=lambda stage: -float(stage[0]))[:4]:
        print(f"  {float(delay) * 1000:6.1f} ps  {pin} ({cell})")
    arrival = re.search(r"^\s+([0-9.]+)\s+data arrival time", block, re.M)
    if arrival:
        print(f"  data arrival {float(arrival.group(1)) * 1000:.1f} ps")


if __name__ == "__main__":
    main()
