# expect: lookup returned an old entry
s/^      value := buffer\[hit(i)\].version;$/      value := lookup_read.version;/
