# The top's final DEF without its COMPONENTS section, so no cell of the top can be counted
# input: top-final-def
# expect: hold buffers, top
# expect: clock buffers, top
# expect: clock gates, top
/^COMPONENTS /,/^END COMPONENTS/d
