#!/usr/bin/env python3
# ============================================================================
# count_cells.py
# Cell, register, tree and spare counts of a final DEF
# ============================================================================

import re,sys
def count(path):
    d=open(path).read()
    i=d.index('\nCOMPONENTS'); j=d.index('END COMPONENTS',i)
    cells=[l.split()[1:3] for l in d[i:j].split('\n') if l.startswith('    - ')]
    nf=[c for c in cells if not c[0].startswith('FILLER')]
    regs=[c for c in nf if re.match(r'sg13g2_s?dfrbp',c[1])]
    tree=[c for c in nf if c[0].startswith('clkbuf') or re.search(r'_clock_(buffer|tap)$',c[0])]
    hold=[c for c in nf if c[0].startswith('hold')]
    spare=[c for c in nf if c[0].startswith('spare')]
    return len(nf),len(regs),len(tree),len(hold),len(spare),len([c for c in spare if 'dfrbp' in c[1]])
# Fill cells aside. Tree buffers are the tree builder's clkbuf cells and the
# SRAM branches' tap and buffer. Hold buffers carry the repair's hold prefix.
for p in sys.argv[1:]:
    print(p, 'cells %d registers %d tree %d hold %d spare %d spare_flops %d' % count(p))
