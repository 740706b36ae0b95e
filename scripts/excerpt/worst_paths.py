# Worst path of each sign-off timing report (mode, corner, setup or hold).
# Run from the project root after a whole signoff run; writes to standard output.
import sys,re
for m in ['func','shift']:
  for c in ['ss_100C_1v60','tt_025C_1v80','ff_n40C_1v95']:
    for k in ['setup','hold']:
      t=open(f'build/signoff/hawea_rsp/timing/{m}/{c}/{k}.rpt').read()
      paths=[]; s=e=None
      for line in t.split('\n'):
        if line.startswith('Startpoint:'): s=line.split(':',1)[1].strip()
        elif line.startswith('Endpoint:'): e=line.split(':',1)[1].strip()
        mm=re.match(r'\s*(-?[0-9.]+)\s+slack',line)
        if mm: paths.append((float(mm.group(1)),s,e))
      w=min(paths)
      print(f'{m:5} {c:13} {k:5} {w[0]:+8.4f} ns  {w[1]} -> {w[2]}  ({len(paths)} paths in the report)')
