# expect: rewrite pipeline starved
s/^    if choice\[k\] = BANKS then$/    if false then/
