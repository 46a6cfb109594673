import re
import sys

# Copies a timing model with the setup of phy_rx_data[7] against lclk made 10 ps later on a rising input,
# an error that the model check must find
source, target = sys.argv[1], sys.argv[2]
with open(source) as model:
    text = model.read()

pin = text.index('pin("phy_rx_data[7]")')
group = text.index("timing_type : setup_rising;", pin)
if text.rfind('related_pin : "lclk";', pin, group) < 0:
    sys.exit("timing_model_damage: the first setup group of phy_rx_data[7] is not against lclk")
table = text.index("rise_constraint(", group)
start = text.index("values(", table)
end = text.index(");", start)
values = re.sub(r"-?[0-9.]+", lambda number: f"{float(number.group()) + 10.0:g}", text[start + len("values("):end])

with open(target, "w") as damaged:
    damaged.write(text[:start] + "values(" + values + text[end:])
