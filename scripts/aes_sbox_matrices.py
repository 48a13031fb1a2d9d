#!/usr/bin/env python3
# Derives the basis-change matrices of the composite-field S-box in rtl/qrr_aes_sbox.sv and checks them against the AES S-box
def gmul8(a,b):
    r=0
    for i in range(8):
        if b>>i&1: r^=a<<i
    for i in range(15,7,-1):
        if r>>i&1: r^=0x11b<<(i-8)
    return r
def inv8(a):
    if a==0: return 0
    for b in range(1,256):
        if gmul8(a,b)==1: return b
def aes_sbox(a):
    b=inv8(a); r=0x63
    for i in range(8):
        bit=(b>>i ^ b>>((i+4)%8) ^ b>>((i+5)%8) ^ b>>((i+6)%8) ^ b>>((i+7)%8))&1
        r^=bit<<i
    return r
def gmul4(a,b):  # GF(16) with y^4+y+1
    r=0
    for i in range(4):
        if b>>i&1: r^=a<<i
    for i in range(7,3,-1):
        if r>>i&1: r^=0x13<<(i-4)
    return r
def inv4(a):
    if a==0: return 0
    for b in range(1,16):
        if gmul4(a,b)==1: return b
# find lambda with x^2+x+lam irreducible over GF16
lams=[l for l in range(1,16) if all(gmul4(t,t)^t^l for t in range(16))]
print("lambda candidates",lams)
lam=lams[0]
# composite element (h,l) = h*x+l, x^2=x+lam
def cmul(a,b):
    ah,al=a; bh,bl=b
    hh=gmul4(ah,bh)
    h=hh^gmul4(ah,bl)^gmul4(al,bh)
    l=gmul4(hh,lam)^gmul4(al,bl)
    return (h,l)
def cadd(a,b): return (a[0]^b[0],a[1]^b[1])
def cpow(a,n):
    r=(0,1)
    for _ in range(n): r=cmul(r,a)
    return r
def tobyte(c): return c[0]<<4|c[1]
# find root beta of x^8+x^4+x^3+x+1
for cand in range(2,256):
    b=(cand>>4,cand&15)
    s=(0,0)
    for e in (8,4,3,1,0): s=cadd(s,cpow(b,e))
    if s==(0,0): beta=b; break
print("beta",hex(tobyte(beta)))
# M: column i = beta^i
M=[tobyte(cpow(beta,i)) for i in range(8)]
def apply(cols,a):
    r=0
    for i in range(8):
        if a>>i&1: r^=cols[i]
    return r
# inverse matrix columns: solve
fwd={a:apply(M,a) for a in range(256)}
assert len(set(fwd.values()))==256
back={v:k for k,v in fwd.items()}
Minv=[back[1<<i] for i in range(8)]
def affine_lin(b):
    r=0
    for i in range(8):
        bit=(b>>i ^ b>>((i+4)%8) ^ b>>((i+5)%8) ^ b>>((i+6)%8) ^ b>>((i+7)%8))&1
        r^=bit<<i
    return r
# output matrix = A*Minv
O=[affine_lin(apply(Minv,1<<i)) for i in range(8)]
def cinv(c):
    h,l=c
    d=gmul4(gmul4(h,h),lam)^gmul4(h,l)^gmul4(l,l)
    di=inv4(d)
    return (gmul4(h,di),gmul4(h^l,di))
ok=all(apply(O,tobyte(cinv((fwd[a]>>4,fwd[a]&15))))^0x63==aes_sbox(a) for a in range(256))
print("ok",ok)
# print matrices as rows: row j = bits j of columns
def rows(cols):
    return [sum(((cols[i]>>j)&1)<<i for i in range(8)) for j in range(8)]
print("M rows", ["8'b{:08b}".format(r) for r in rows(M)])
print("O rows", ["8'b{:08b}".format(r) for r in rows(O)])
print("inv4",[hex(inv4(a)) for a in range(16)])
print("sbox0", hex(aes_sbox(0)), hex(aes_sbox(0x53)))
