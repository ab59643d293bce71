# The port's worst hold path claims less slack than the sign-off's record of its endpoint, whether or not the
# sign-off's worst path into that endpoint starts at the port.
s/^slack result_in hold [-0-9.]* /slack result_in hold -1.000 /
