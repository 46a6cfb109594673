import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

header_end = text.index(");")
header = text[:header_end]
for port in ports:
    header = re.sub(r",\s*\b%s\b(?=\s*(,|$))" % re.escape(port), "", header, count=1)
    header = re.sub(r"\(\s*\b%s\b\s*,\s*" % re.escape(port), "(", header, count=1)
body = text[header_end:]
for port in ports:
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"\1wire\2%s;" % port, body, count=1, flags=re.M)
    if count != 1:
        sys.exit("remove_ports: no output %s in %s" % (port, source))

open(target, "w").write(header + body)
