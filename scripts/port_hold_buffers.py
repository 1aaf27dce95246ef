#!/usr/bin/env python3
"""Hold buffers on the paths of the east ports"""
import re,sys,collections
text=open(sys.argv[1]).read()
nets=re.search(r"^NETS \d+ ;(.*?)^END NETS",text,re.S|re.M).group(1)
inst_nets=collections.defaultdict(list); net_members={}
for m in re.finditer(r"^\s*- (\S+)(.*?);\s*$",nets,re.S|re.M):
    name=m.group(1); body=m.group(2)
    mem=re.findall(r"\( (\S+) (\S+) \)",body)
    net_members[name]=mem
    for a,b in mem:
        if a!='PIN': inst_nets[a].append(name)
def count(prefixes):
    total=0; per=collections.Counter()
    for net,mem in net_members.items():
        ports=[b for a,b in mem if a=='PIN' and any(b.startswith(p) for p in prefixes)]
        if not ports: continue
        seen=set([net]); stack=[net]; n=0
        while stack:
            x=stack.pop()
            for a,b in net_members.get(x,[]):
                if a.startswith('hold') and a not in seen:
                    seen.add(a); n+=1
                    for y in inst_nets[a]:
                        if y not in seen: seen.add(y); stack.append(y)
                elif a.startswith('input') or a.startswith('output'):
                    if a not in seen:
                        seen.add(a)
                        for y in inst_nets[a]:
                            if y not in seen: seen.add(y); stack.append(y)
        per[re.sub(r"\[.*","",ports[0])]+=n; total+=n
    return total,per
t,p=count(['east_'])
print(sys.argv[1], t, dict(p))
