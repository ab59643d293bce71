/^- chain3$/ { chain = 1 }
chain && /\( OUT Q \)$/ && held == "" { held = $0; next }
chain && /\( OUT Q \)$/ { print; print held; chain = 0; next }
{ print }
