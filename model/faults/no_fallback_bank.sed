s/^    if choice\[k\] = BANKS then$/    if false then/
