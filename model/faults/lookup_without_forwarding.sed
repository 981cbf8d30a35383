s/^      value := buffer\[hit(i)\].version;$/      value := lookup_read.version;/
