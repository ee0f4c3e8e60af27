# expect: no edit
