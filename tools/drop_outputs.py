# ============================================================
# drop_outputs.py  Takes output ports off a flat netlist
# ============================================================
import re
import sys

source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

header_end = text.index(');') + 2
header, body = text[:header_end], text[header_end:]

for name in names:
    header = re.sub(r'\s*\b%s\b\s*,' % re.escape(name), '', header, count=1)
    header = re.sub(r',\s*\b%s\b\s*\)' % re.escape(name), ')', header, count=1)
    body, count = re.subn(r'^(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;' % re.escape(name),
                          r'\1wire\2 %s;' % name, body, count=1, flags=re.M)
    if count != 1:
        sys.exit('no output %s in %s' % (name, source))

open(target, 'w').write(header + body)
